s/^      \.w1_valid         (w1_valid),$/      .wb_valid         (wb_valid),\n      .wb_tag           (wb_tag),\n&/
/^  input  logic \[3:0\]       w1_valid,$/i\
  input  logic [3:0]       wb_valid,\
  input  logic [3:0][8:0]  wb_tag,
/^  assign write_enable = w1_valid\[OWNER\] & (w1_tag\[OWNER\]\[6\] == 1'(BANK % 2));$/a\
\
  logic write_enable_early;\
\
  assign write_enable_early = wb_valid[OWNER] & (wb_tag[OWNER][6] == 1'(BANK % 2));
s/\.enable      (write_enable & bank_run),/.enable      (write_enable_early \& bank_run),/
