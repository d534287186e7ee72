# Swap the heads of chains 1 and 6
s/\.SCD(scan_in\[1\])/.SCD(scan_in[@])/
s/\.SCD(scan_in\[6\])/.SCD(scan_in[1])/
s/\.SCD(scan_in\[@\])/.SCD(scan_in[6])/
