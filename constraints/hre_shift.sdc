# Spicebush-HRE scan shift mode

set core_period 10000
set ctl_period 10000

# Shift the chains
set_case_analysis 1 [get_ports scan_en]

# Drive the resets from their pins while the chains shift
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] hre_common.sdc]
