# from kairouan_fbc_func.sdc
# Give pipe_wr_valid 4.3 ns of input delay where the pipeline port's budget is 5.3 ns
/ -max .*\[get_ports {pipe_wr_valid}\]$/s/^set_input_delay 5\.3000 /set_input_delay 4.3000 /
