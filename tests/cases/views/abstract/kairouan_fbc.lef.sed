# from kairouan_fbc.lef
# Block met5 over the whole outline as met4 is, which closes the block to the chip grid
/^    LAYER met4 ;$/{N;p;s/met4/met5/}
# Swap the pins of disp_valid, on the east edge, and host_wr_valid, on the west edge
s/\<disp_valid\>/swapped_pin/g
s/\<host_wr_valid\>/disp_valid/g
s/\<swapped_pin\>/host_wr_valid/g
