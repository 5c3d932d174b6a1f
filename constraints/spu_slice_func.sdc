source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 943.4 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan controls
# Functional mode holds scan enable and test mode low. The flow sets
# SCAN_CONTROLS_FREE to 1 to leave both free, so that shift paths also get
# hold repair.
if {![info exists ::env(SCAN_CONTROLS_FREE)] || $::env(SCAN_CONTROLS_FREE) != 1} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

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
# A bus stage of the top runs from a register in the spine to the slice's
# port register. The top takes 60% of the period less setup uncertainty for
# its launch register, spine wire, repeaters and merge logic.
set bus_budget [expr {0.6 * (943.4 - 28)}]
set outside [at_mean_arrival clk]

# The top launches every slice input from a register clocked at the mean
# arrival, whose clock-to-output is at least 27.6 ps at FF, so inputs may
# change 25 ps after the edge at the earliest. Outputs keep a hold budget of 0.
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

# Scan enable and test mode are static in functional mode. Where the flow
# leaves them free they get the whole period, so the scan enable tree is
# built without being hurried.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
