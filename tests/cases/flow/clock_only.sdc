# bad constraints: the clock alone, every port unconstrained
create_clock -name clk -period 943.4 [get_ports clk]
