s/(rst | rst_next),/(rst),/
