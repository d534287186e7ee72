# Head decision a cycle late
s/^  assign word_valid = word_fetched && (word_context == fetch_context);$/  logic word_settled;\
  always_ff @(posedge clk) word_settled <= word_fetched \&\& (word_context == fetch_context);\
  assign word_valid = word_settled \&\& word_fetched \&\& (word_context == fetch_context);/
