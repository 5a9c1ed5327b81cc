# Give the functional mode the scan shift constraints
s|^sdc = \["constraints/hre_func.sdc"\]|sdc = ["constraints/hre_shift.sdc"]|
