# A line write that waits for a buffer holds owed refreshes off until the postponement limit
s/^  assign idle = queue_empty \&\& ((source_ready \& ~source_buffer_wait_held) == '0);$/  assign idle = queue_empty \&\& (source_ready == '0);/
