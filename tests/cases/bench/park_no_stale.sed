s/^  assign park_stale = .*/  assign park_stale = 1'b0;/
