# Equivalence of a netlist with the RTL

# Read the words from make
set options [dict create top hre threads 8 wall 3600 stages "" constants scan_en=0 remove scan_out \
  reset "" reset_cycles 4 expect equal trace ""]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "equiv.tcl: expected key=value, got '$word'"
  }
  dict set options $key $value
}
foreach key {netlist dir rtl libs clocks} {
  if {![dict exists $options $key]} { error "equiv.tcl: $key= is missing" }
}
set top [dict get $options top]
set removed [dict get $options remove]
set expect [dict get $options expect]
if {$expect ni {equal different}} {
  error "equiv.tcl: expect= takes equal or different, got '$expect'"
}

# Resolve every input, since the checker refuses paths through links
proc real {path} { file normalize $path }
set netlist [real [dict get $options netlist]]
set rtl [lmap file [dict get $options rtl] { real $file }]
set libs [lmap file [dict get $options libs] { real $file }]
set stages [dict get $options stages]
if {$stages ne ""} { set stages [real $stages] }

# Work in the real folder, with the inputs one folder below
file mkdir [dict get $options dir]
cd [dict get $options dir]
cd [pwd]
file delete -force in report.json eqcheck.log job.yaml {*}[dict get $options trace]
file mkdir in
puts "equiv: $netlist against the RTL of $top in [pwd]"

# Write the reference without the outputs that only scan drives
set command [list gatesyn ref --top $top -o in/ref.v --findings in/ref.findings]
foreach lib $libs { lappend command --lib $lib }
foreach port $removed { lappend command --remove-port $port }
lappend command {*}$rtl
if {[catch {exec {*}$command 2>@stderr} message]} {
  puts "equiv: the reference could not be written: $message"
  exit 4
}

# Let an x of the reference match any value only where the RTL writes one
set golden_x free
set file [open in/ref.findings]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
    puts "equiv: finding $line"
  }
}
close $file

# Copy the netlist with those outputs turned into plain wires
set file [open $netlist]
set text [read $file]
close $file
foreach port $removed {
  set header_count [regsub -all "(\[(,\]\\s*)$port\\s*," $text {\1} text]
  if {!$header_count} {
    set header_count [regsub -all ",\\s*$port\\s*\\)" $text ")" text]
  }
  set declaration_count [regsub -all "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]
  if {$header_count != 1 || $declaration_count != 1} {
    puts "equiv: could not take $port off the netlist ($header_count, $declaration_count)"
    exit 4
  }
}
set file [open in/net.v w]
puts -nonewline $file $text
close $file

# Hand the checker the stages of synthesis as hints
set hints {}
if {$stages ne ""} {
  file copy $stages in/stages
  set hints "\nhints: \['in/stages'\]"
}

# Write the job
set quoted [lmap lib $libs { string cat ' $lib ' }]
set clocks [lmap clock [dict get $options clocks] { string cat ' $clock ' }]
set constants [lmap pair [dict get $options constants] { string map {= {: }} $pair }]
set resets [lmap pair [dict get $options reset] { string map {= {: }} $pair }]
set reset_lines ""
if {[llength $resets]} {
  set reset_lines "\nreset: {[join $resets {, }]}\nreset_cycles: [dict get $options reset_cycles]"
}
set trace_line ""
if {[dict get $options trace] ne ""} {
  set trace_line "\ntrace_vcd: [dict get $options trace]"
}
set file [open job.yaml w]
puts $file "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join $quoted {, }]\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \[[join $clocks {, }]\]
control_rule: off
constants: {[join $constants {, }]}$reset_lines$hints
threads: [dict get $options threads]
budget_wall_s: [dict get $options wall]
report_json: report.json
log_file: eqcheck.log$trace_line"
close $file

# Prove it; only exit 0 is a pass
puts "equiv: running the checker"
set started [clock seconds]
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
set code 0
if {$status} {
  set code 1
  if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
    set code [lindex [dict get $options -errorcode] 2]
  }
}
set elapsed [expr {[clock seconds] - $started}]

# A broken netlist passes only when it is refused with a difference, exit 1. Exit 2 (no
# answer, such as a spent budget) shows no difference, so it fails here too.
if {$expect eq "different"} {
  set report ""
  if {[file exists report.json]} {
    set file [open report.json]
    set report [read $file]
    close $file
  }
  if {$code == 1 && [regexp {"frames": *([0-9]+)} $report -> frames]
      && [regexp {"why": *"([^"]*)"} $report -> why]} {
    puts "equiv: PASS, the checker refused the netlist with a difference in $elapsed s: $why"
    exit 0
  }
  puts "equiv: FAIL, the checker ended with $code after $elapsed s, and only 1 with a difference passes here"
  exit 1
}
if {$code == 0} {
  puts "equiv: PASS, the netlist is equivalent to the RTL in $elapsed s"
} else {
  puts "equiv: FAIL, the checker ended with $code after $elapsed s (0 is the only pass)"
}
exit $code
