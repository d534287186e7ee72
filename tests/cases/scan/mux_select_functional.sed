# Tie the select of the armed flop's scan mux low, so that the flop never shifts
/ spare_north_28_mux2_2_0 (/,/\.X(/s/\.S([^)]*)/.S(1'b0)/
