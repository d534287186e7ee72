# Display underrun flag without reset
/if (!rst_n) begin/,/end else begin/{
  /display_underrun <= 1'b0;/d
}
