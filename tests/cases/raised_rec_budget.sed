# Widen the rec_ input budget that the block was closed to, from 470 to 800 ps
0,/^input_ns = \[0.0, 0.470\]/s//input_ns = [0.0, 0.800]/
