# List the walker west of the write unit, against the plan
s/u_write u_walker/u_walker u_write/
