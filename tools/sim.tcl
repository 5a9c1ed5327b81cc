# Testbench runs in the simulator

package require json

# Read the words from make
set options [dict create design design.json dir build/hre/sim test "" seed 1 simulator "poppy sim"]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "sim.tcl: expected key=value, got '$word'"
  }
  dict set options $key $value
}

# Read the design and its bench
set file [open [dict get $options design]]
set design [json::json2dict [read $file]]
close $file
set bench [dict get $design bench]
if {$bench eq "null" || $bench eq ""} {
  puts "sim: [dict get $options design] names no bench"
  exit 1
}
proc field {dict key} {
  if {[dict exists $dict $key] && [dict get $dict $key] ne "null"} { return [dict get $dict $key] }
  return {}
}
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

# List the sources, with the kit models that the bench doesn't name
set sources [concat [field $design files] [field $bench files]]
foreach model [lsort [glob -nocomplain tb/models/*.v]] {
  if {$model ni $sources} { lappend sources $model }
}
set dir [dict get $options dir]
file mkdir $dir
set list [open $dir/files.f w]
foreach path [concat [field $design inc] [field $bench inc]] { puts $list "+incdir+$path" }
foreach define [concat [field $design defines] [field $bench defines]] { puts $list "+define+$define" }
foreach source $sources { puts $list $source }
close $list

# Pick the runs
set runs [field $bench plusargs]
set test [dict get $options test]
if {$test ne ""} {
  set picked [lsearch -all -inline -regexp $runs "(^|\\s)\\+test=${test}(\\s|\$)"]
  set runs [expr {[llength $picked] ? $picked : [list "+test=$test"]}]
}
if {![llength $runs]} { set runs [list ""] }

# Run each, passing only on a last line of BENCH PASS
set failed 0
set timescale [field $bench timescale]
foreach run $runs {
  set name [string map {+ "" " " , = -} [string trim $run]]
  if {$name eq ""} { set name default }
  set log $dir/$name.log
  set command [concat [dict get $options simulator] [list -f $dir/files.f --top [dict get $bench top] --seed [dict get $options seed]]]
  if {$timescale ne ""} { lappend command --timescale $timescale }
  lappend command {*}$run +period_ns=$period
  puts "sim: $name"
  set status [catch {exec {*}$command > $log 2>@1}]
  set file [open $log]
  set lines [split [string trimright [read $file]] "\n"]
  close $file
  set last [lindex $lines end]
  if {$status || $last ne "BENCH PASS" || [lsearch -glob $lines "*BENCH FAIL*"] >= 0} {
    puts "sim: $name FAILED, see $log"
    foreach line [lrange $lines end-9 end] { puts "  $line" }
    incr failed
  } else {
    puts "sim: $name passed"
  }
}
set passed [expr {[llength $runs] - $failed}]
puts "sim: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
