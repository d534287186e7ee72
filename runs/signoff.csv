name,figure,value
kairouan_fbc,bench_clear_bus_pct,95.41
kairouan_fbc,bench_cycles,308411
kairouan_fbc,bench_display_underflow_cycles,0
kairouan_fbc,bench_host_clear_bus_pct,94.67
kairouan_fbc,bench_write_accept_pct,100
kairouan_fbc,bench_write_half_accept_pct,100
kairouan_fbc,cell_area_um2,696706
kairouan_fbc,core_area_um2,5.20313e+06
kairouan_fbc,die_area_um2,5.34502e+06
kairouan_fbc,excepted_endpoints,7731
kairouan_fbc,exceptions,36
kairouan_fbc,hold_slack_ns,0.093983
kairouan_fbc,max_delays_ns,18
kairouan_fbc,period_ns,13.333
kairouan_fbc,power_mw,180.229
kairouan_fbc,setup_slack_ns,0.796037
kairouan_fbc,synth_cells,35942
kairouan_fbc,timed_endpoints,83262
kairouan_fbc,wire_length_um,4.18128e+06
