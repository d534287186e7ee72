# STATUS.clear from the marker queue and the memory side's clear-busy flag alone
s/^    \.clear_pending(clear_pending || clears_outstanding),$/    .clear_pending(clear_pending || clear_busy_seen),/
/^  \/\/ Register ring node$/i\
  logic clear_busy_seen;\
\
  fbc_sync u_clear_busy_sync (\
    .clk(core_clk),\
    .rst_n(core_rst_n),\
    .d(u_mem_side.clear_busy),\
    .q(clear_busy_seen)\
  );\

