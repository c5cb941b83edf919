s/assign accept_limit = headroom\[3\] ? 3'd0 : headroom\[2:0\];/assign accept_limit = (headroom[3] | (\&valid)) ? 3'd0 : headroom[2:0];/
