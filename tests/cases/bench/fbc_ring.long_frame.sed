# The seventh byte of a run starts a new frame
s/end else if (byte_index != 3'd6) begin/end else if (byte_index == 3'd5) begin\
      byte_index <= '0;\
    end else begin/
