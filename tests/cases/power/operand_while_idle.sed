s/^      opnd_valid <= rd_valid;$/      opnd_valid <= rd_valid | {7'd0, !opnd_valid[4], 4'd0};/
