/^  \/\/ ACCEPT LIMIT$/i\
  logic [2:0] limit_late;\
\
  always_ff @(posedge clk) limit_late <= cfg_depth_limit;\

s/assign headroom = 4'(cfg_depth_limit) + 4'(grants) - occupancy;/assign headroom = 4'(limit_late) + 4'(grants) - occupancy;/
