# Gate-level runs of the routed netlist in the simulator

# Read the words from make
set options [dict create step run simulator "poppy sim" models "gatesyn models" threads 4 seed 1 \
  plusargs "" expect "" timeout 900 timescale 1ns/1ps]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    puts "netsim: expected key=value, got '$word'"
    exit 1
  }
  dict set options $key $value
}
proc option {key} {
  if {![dict exists $::options $key] || [dict get $::options $key] eq ""} {
    puts "netsim: no $key= given"
    exit 1
  }
  return [dict get $::options $key]
}

# Cell models from the Liberty files, one --lib a file
if {[option step] eq "models"} {
  set output [option out]
  set command [option models]
  foreach library [option libs] {
    if {![file exists $library]} {
      puts "netsim: $library is missing"
      exit 1
    }
    lappend command --lib $library
  }
  lappend command -o $output.new
  puts "netsim: writing cell models to $output"
  file mkdir [file dirname $output]
  if {[catch {exec {*}$command 2>@1} message]} {
    puts $message
    puts "netsim: the cell models were not written"
    exit 1
  }
  foreach line [split $message "\n"] {
    if {[string match *UTIL-014* $line]} { puts "netsim: $line" }
  }
  set file [open $output.new]
  set count [regexp -all -line {^module } [read $file]]
  close $file
  if {$count == 0} {
    puts "netsim: $output.new holds no models"
    exit 1
  }
  file rename -force $output.new $output
  puts "netsim: $count cell models"
  exit 0
}

# Compile and run a bench, echoing its lines, and pass only on its own pass line and a clean exit
set log [option log]
set command [concat [list timeout --kill-after=10 [option timeout]] [option simulator] [list -f [option files] --top [option top] --seed [option seed] \
  --threads [option threads] --timescale [option timescale] -nospecify] [dict get $options plusargs]]
puts "netsim: [option top], log in $log"
set start [clock milliseconds]
set output [open $log w]
set pipe [open |[concat $command [list 2>@1]] r]
set lines {}
while {[gets $pipe line] >= 0} {
  puts $output $line
  puts $line
  flush stdout
  lappend lines $line
}
set status [catch {close $pipe} message]
if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
  puts "netsim: stopped after [option timeout] s"
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts $output "netsim: exit status $status after $seconds s"
close $output
puts "netsim: [option top] ran $seconds s"
set expect [option expect]
if {$status || [lsearch -exact $lines $expect] < 0} {
  puts "netsim: [option top] FAILED, no clean '$expect'"
  exit 1
}
puts "netsim: [option top] passed"
exit 0
