s/^      cfg_ready <= 1'b1;$/      cfg_ready <= 1'b0;/
