# Display read blocked only once its head has loaded
s/^  assign source_read\[SOURCE_DISP\] = 1'b1;$/  assign source_read[SOURCE_DISP] = disp_valid;/
