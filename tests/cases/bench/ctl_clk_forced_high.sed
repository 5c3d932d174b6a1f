s/divide_q <= 1'b0;/divide_q <= 1'b1;/
