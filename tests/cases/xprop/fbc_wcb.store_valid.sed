# Write stage flag without reset, which leaves the enable of the combining memories' write gates unknown
/if (!rst_n) begin/,/end else begin/{
  /store_valid <= 1'b0;/d
}
