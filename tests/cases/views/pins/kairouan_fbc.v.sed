# from kairouan_fbc.v
# Take dfi_ras_n off the netlist's ports and keep it as a wire
/^module kairouan_fbc (/,/);$/{/^    dfi_ras_n,$/d}
s/^ output dfi_ras_n;$/ wire dfi_ras_n;/
