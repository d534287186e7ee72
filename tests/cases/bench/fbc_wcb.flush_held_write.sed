# A flush leaves the writes held in the port unmarked
s/flush_owed <= wr_held - {1'b0, write_take};/flush_owed <= 2'd0;/
