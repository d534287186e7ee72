# A slice past its count ends on this cycle's requests, which the slice choice cannot see yet
/^  assign slice_alone = /,/;$/s/!source_pending_held\[/!source_requested[/g
