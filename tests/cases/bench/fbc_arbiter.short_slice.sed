# A slice ends at its count unless a line of its source is staged, even one that has granted nothing
s/^  assign slice_extend = ((slice_staged || (!slice_granted \&\& source_ready\[slice_source\]))$/  assign slice_extend = ((slice_staged)/
