name,figure,value
kairouan_fbc,bench_clear_bus_pct,94.56
kairouan_fbc,bench_cycles,321989
kairouan_fbc,bench_display_underflow_cycles,0
kairouan_fbc,bench_host_clear_bus_pct,93.88
kairouan_fbc,bench_write_accept_pct,100
kairouan_fbc,bench_write_accept_reads_pct,100
kairouan_fbc,bench_write_half_accept_pct,100
kairouan_fbc,cell_area_um2,674188
kairouan_fbc,core_area_um2,5.31259e+06
kairouan_fbc,die_area_um2,5.45582e+06
kairouan_fbc,excepted_endpoints,6435
kairouan_fbc,exceptions,38
kairouan_fbc,hold_slack_ns,0.080839
kairouan_fbc,max_delays_ns,18
kairouan_fbc,period_ns,13.333
kairouan_fbc,power_mw,115.642
kairouan_fbc,setup_slack_ns,0.666835
kairouan_fbc,synth_cells,37014
kairouan_fbc,timed_endpoints,68646
kairouan_fbc,wire_length_um,3.98798e+06
kairouan_fbc_eco,bench_clear_bus_pct,94.58
kairouan_fbc_eco,bench_cycles,323250
kairouan_fbc_eco,bench_display_underflow_cycles,0
kairouan_fbc_eco,bench_host_clear_bus_pct,93.85
kairouan_fbc_eco,bench_write_accept_pct,100
kairouan_fbc_eco,bench_write_accept_reads_pct,100
kairouan_fbc_eco,bench_write_half_accept_pct,100
kairouan_fbc_eco,cell_area_um2,666613
kairouan_fbc_eco,core_area_um2,5.31259e+06
kairouan_fbc_eco,die_area_um2,5.45582e+06
kairouan_fbc_eco,excepted_endpoints,6363
kairouan_fbc_eco,exceptions,36
kairouan_fbc_eco,hold_slack_ns,0.097633
kairouan_fbc_eco,max_delays_ns,18
kairouan_fbc_eco,period_ns,13.333
kairouan_fbc_eco,power_mw,114.868
kairouan_fbc_eco,setup_slack_ns,0.739305
kairouan_fbc_eco,synth_cells,36321
kairouan_fbc_eco,timed_endpoints,68078
kairouan_fbc_eco,wire_length_um,3.99674e+06
