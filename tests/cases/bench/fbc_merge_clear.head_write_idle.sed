# A queue-head line write that finds no free line buffer holds no slice
s/(pq_ready && ((pq_kind != PQ_WRITE) || (buffer_host_held != '1)));$/(pq_ready \&\& ((pq_kind != PQ_WRITE) || (buffer_free != '0)));/
s/(hq_ready && ((hq_kind == HQ_READ) || (buffer_pipe_held != '1)));$/(hq_ready \&\& ((hq_kind == HQ_READ) || (buffer_free != '0)));/
