# Write skid flag without reset
/if (!rst_n) begin/,/end else begin/{
  /write_skid_valid <= 1'b0;/d
}
