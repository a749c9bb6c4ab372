s/assign idle = ~window_valid & /assign idle = 1'b1 \& /
