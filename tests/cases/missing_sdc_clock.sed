# Delete the clock ctl_clk from the constraints
/^create_clock -name ctl_clk /d
