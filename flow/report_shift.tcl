# Shift-mode timing of a stage of hre

source [file join [file dirname [info script]] common.tcl]

set stage $::env(REPORT_STAGE)
load_stage_corners $stage
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_constraints shift

# Time with the stage's parasitics
if {$stage eq "final"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
  }
} else {
  estimate_parasitics -placement
}
report_stage_timing ${stage}_shift {slow fast} shift
