# Change the max input delay of rec_tvalid in a copy of sign-off's constraints
/set_input_delay 0.470000 .* -max .*\[get_ports {rec_tvalid}\]/s/0.470000/0.400000/
