/^  \/\/ HOLD$/i\
  logic was_full;\
\
  always_ff @(posedge clk) was_full <= valid[2];\

s/hold <= grown_hold\[pop\];/hold <= grown_hold[pop] | (hold \& valid[1] \& was_full);/
