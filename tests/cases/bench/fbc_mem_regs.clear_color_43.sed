# Bit 43 of the clear color set by every other memory-side register write
s/^    end else if (write_strobe) begin$/&\
      clear_color[43] <= 1'b1;/
