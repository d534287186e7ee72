# Hold the test enable of one register clock gate low, so that its word cannot shift
/\\u_host_queue\.g_word\[0\]\.u_gate\.u_cell /,/\.CLK(/s/\.SCE([^)]*)/.SCE(1'b0)/
