# Move csr_araddr[0] 0.4 um east of where the pin table puts it
/^ *- csr_araddr\[0\] + NET/,/;$/s/\(+ \(FIXED\|PLACED\) ( \)187596 /\1187996 /
