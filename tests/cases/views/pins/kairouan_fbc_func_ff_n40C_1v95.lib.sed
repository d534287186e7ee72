# from kairouan_fbc_func_ff_n40C_1v95.lib
# Turn dfi_cs_n into an input in the fast model
/^    pin("dfi_cs_n") {$/,/direction/s/direction : output;/direction : input;/
