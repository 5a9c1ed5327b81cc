# Scan flop swap of hre

source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Swap every flip-flop for the scan flop of the same edge and drive
# A scan flop has two more pins, so odb can't change the master in place: the
# instance is made again under its own name, on the same nets. Both flops have
# only QN, so the function is kept and the chains invert at each stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    if {[regexp {^(DFF|SDF|DH|DL)} $master]} {
      error "scan: $name is a $master, which has no scan twin"
    }
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped, [llength $kept] kept out of the chains"
foreach name $kept {
  puts "scan: kept $name"
}

save_stage scan
