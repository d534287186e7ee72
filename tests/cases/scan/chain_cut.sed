# Tie the head of chain 4 to zero
s/\.SCD(scan_in\[4\])/.SCD(1'b0)/
