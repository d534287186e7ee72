# Tie the input buffer of chain 4 to zero
s/\.A(scan_in\[4\])/.A(1'b0)/
