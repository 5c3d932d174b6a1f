# bad constraints: the slice's own, plus a delay on a port that does not exist
source constraints/spu_slice_func.sdc
set_input_delay -clock clk -max 100 [get_ports req_address*]
