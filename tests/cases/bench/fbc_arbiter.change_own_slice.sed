# A slice at its count ends and stops staging although no other source has a request
s/^                     || slice_alone;$/                     ;/
s/(!slice_last || pipe_alone || /(!slice_last || /
s/(!slice_last || host_alone || /(!slice_last || /
