# The slice owner may allocate a line buffer in the cycle its slice ends
s/^  assign pipe_slice = slice_active \&\& !slice_end \&\& /  assign pipe_slice = slice_active \&\& /
s/^  assign host_slice = slice_active \&\& !slice_end \&\& /  assign host_slice = slice_active \&\& /
