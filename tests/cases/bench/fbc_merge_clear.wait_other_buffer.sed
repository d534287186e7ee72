# Every queue-head line write holds a slice, also one that waits for a buffer of the other source's slice
s/ || (pq_ready && ((pq_kind != PQ_WRITE) || (buffer_host_held != '1)));$/ || pq_ready;/
s/ || (hq_ready && ((hq_kind == HQ_READ) || (buffer_pipe_held != '1)));$/ || hq_ready;/
