# Hold repair of hre on the routed layout

source [file join [file dirname [info script]] common.tcl]

load_stage_corners droute
set ::clock_tree_built 1
read_constraints
set_route_layers
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# Pad hold with the routed wires
# Detailed routing takes a few ps of hold from the buffer macros' write data pins, whose
# 50 ps of hold at every corner leaves the least room, and this flow's timing of the
# extracted wires reads those paths about 4 ps better at FF than sign-off's. Each round
# extracts the wires, puts one of the kit's delay cells before every pin whose hold is under
# the margin at FF, and routes their nets; it stops on any overflow, router marker or antenna
# violation. The timing repair's own hold fixing, tried here on the extracted wires, added
# 2,910 buffers and resized 2,767 cells for 78 pins under the margin.
proc extract_routed {stage} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/hold.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/hold.spef
  }
  report_stage_timing $stage {slow fast}
}
proc route_changed {added} {
  set touched {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "hold: [llength $touched] nets to route again"
  set reports $::env(RESULTS_DIR)/reports
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $reports/hold_congestion.rpt
  set log [utl::teeStringEnd]
  if {[regexp {exceed the adjusted capacity by (\d+) tracks} $log -> overflow]} {
    error "hold: overflow of $overflow tracks, see $reports/hold_congestion.rpt"
  }
  detail_route_checked hold
}
set delay_cell [lindex [get_lib_cells $::env(ROUTED_HOLD_CELL)] 0]
unset_dont_use $delay_cell
set added_total 0
for {set round 0} {1} {incr round} {
  extract_routed hold_$round
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $::env(ROUTED_HOLD_MARGIN) \
    -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  if {$round == 3} {
    error "hold: [llength $ends] pins still under the margin after three rounds"
  }
  global_route -start_incremental
  set added {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set setup_end [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    set setup [expr {$setup_end eq "" ? "none" : [get_property $setup_end slack]}]
    if {$setup ne "none" && $setup < $::env(ROUTED_HOLD_SETUP_MARGIN)} {
      error [format "hold: %s needs delay but has %.1f ps of setup" [get_full_name $pin] $setup]
    }
    set inst [insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name hold_routed \
      -net_name hold_routed]
    lappend added [$block findInst [get_full_name $inst]]
  }
  puts "hold: round $round, [llength $added] delay cells"
  incr added_total [llength $added]
  legalize $added
  global_connect
  route_changed $added
}
set_dont_use $delay_cell
puts "hold: $added_total delay cells added"

save_stage hold
