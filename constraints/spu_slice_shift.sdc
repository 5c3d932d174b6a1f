source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan controls
# Shift mode holds scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# clock gates
# With its test enable held high a gate passes every clk pulse, but OpenSTA
# propagates no edge through a gate whose enable is constant. Each gate output
# therefore carries a combinational copy of clk.
create_generated_clock -name gated_clk -combinational -source [get_ports clk] [get_pins */GCLK]
set_clock_uncertainty -setup 28 [get_clocks gated_clk]
set_clock_uncertainty -hold 8 [get_clocks gated_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# bus stage budget
# The top keeps the same 60% share of a bus stage as in functional mode.
set bus_budget [expr {0.6 * (10000 - 28)}]
set outside [at_mean_arrival clk]

# Inputs change no earlier than 25 ps after the edge, as in functional mode,
# since the same registers launch them.
set input_hold 25

# reset
set_input_delay {*}$outside -max $bus_budget [get_ports rst]
set_input_delay {*}$outside -min $input_hold [get_ports rst]

# request beats
set_input_delay {*}$outside -max $bus_budget [get_ports req_* -filter "direction == input"]
set_input_delay {*}$outside -min $input_hold [get_ports req_* -filter "direction == input"]
set_output_delay {*}$outside -max $bus_budget [get_ports req_credit]
set_output_delay {*}$outside -min 0 [get_ports req_credit]

# retire tokens
set_input_delay {*}$outside -max $bus_budget [get_ports tok_* -filter "direction == input"]
set_input_delay {*}$outside -min $input_hold [get_ports tok_* -filter "direction == input"]

# responses
set_output_delay {*}$outside -max $bus_budget [get_ports {rsp_valid rsp_op rsp_tag* rsp_last rsp_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_op rsp_tag* rsp_last rsp_data*}]
set_input_delay {*}$outside -max $bus_budget [get_ports rsp_ready]
set_input_delay {*}$outside -min $input_hold [get_ports rsp_ready]

# base requests
set_output_delay {*}$outside -max $bus_budget [get_ports {breq_valid breq_slot* breq_line*}]
set_output_delay {*}$outside -min 0 [get_ports {breq_valid breq_slot* breq_line*}]
set_input_delay {*}$outside -max $bus_budget [get_ports breq_ready]
set_input_delay {*}$outside -min $input_hold [get_ports breq_ready]

# base lines
set_input_delay {*}$outside -max $bus_budget [get_ports base_* -filter "direction == input"]
set_input_delay {*}$outside -min $input_hold [get_ports base_* -filter "direction == input"]

# fold lines
set_output_delay {*}$outside -max $bus_budget [get_ports {fold_valid fold_slot* fold_line* fold_last fold_data*}]
set_output_delay {*}$outside -min 0 [get_ports {fold_valid fold_slot* fold_line* fold_last fold_data*}]
set_input_delay {*}$outside -max $bus_budget [get_ports fold_ready]
set_input_delay {*}$outside -min $input_hold [get_ports fold_ready]

# configuration and statistics
set_input_delay {*}$outside -max $bus_budget [get_ports cfg_*]
set_input_delay {*}$outside -min $input_hold [get_ports cfg_*]
set_output_delay {*}$outside -max $bus_budget [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# scan ports
set_input_delay {*}$outside -max $bus_budget [get_ports scan_in*]
set_input_delay {*}$outside -min $input_hold [get_ports scan_in*]
set_output_delay {*}$outside -max $bus_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
