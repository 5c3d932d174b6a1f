/if (capture_first) begin/{N;s/if (capture_first) begin\n        buffer_op/if (capture_first || entry == 3) begin\n        buffer_op/}
