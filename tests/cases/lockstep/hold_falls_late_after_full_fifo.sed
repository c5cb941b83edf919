/^  \/\/ HOLD$/i\
  logic was_full;\
\
  always_ff @(posedge clk) was_full <= valid[2];\

s/hold <= next_valid\[1\] | !cfg_ready;/hold <= next_valid[1] | (hold \& valid[1] \& was_full) | !cfg_ready;/
