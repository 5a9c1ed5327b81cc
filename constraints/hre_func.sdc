# Spicebush-HRE functional mode

set core_period 1000
set ctl_period 2000

# Hold scan shift off in use
set_case_analysis 0 [get_ports scan_en]

# Hold the reset bypass off, so that resets come from the synchronizers
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] hre_common.sdc]
