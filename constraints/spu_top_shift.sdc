source /opt/signoff/sdc.tcl

# shift clock
# Test mode opens the control clock gate, so every register runs on clk.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan controls
# Shift mode holds scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# clock gates
# With its test enable held high a gate passes every clk pulse, but OpenSTA
# propagates no edge through a gate whose enable is constant. Each gate output,
# the control clock gate's included, therefore carries a combinational copy of clk.
create_generated_clock -name gated_clk -combinational -source [get_ports clk] [get_pins */GCLK]
set_clock_uncertainty -setup 28 [get_clocks gated_clk]
set_clock_uncertainty -hold 8 [get_clocks gated_clk]

# forwarded control clock
# ctl_clk_out is a clock in this mode too, so it is not held to a data
# output budget.
create_generated_clock -name ctl_clk_out -source [get_pins u_clock_reset.u_ctl_gate.u_cell/GCLK] \
  -divide_by 1 [get_ports ctl_clk_out]
set_clock_uncertainty -setup 28 [get_clocks ctl_clk_out]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk_out]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# slew limit
# The slices' views carry no slew limit on their inputs, so the kit's 320 ps
# is set on the whole design, and the repairs from placement on hold it at the
# slices' pins too (0.78 ns at u_slice0/req_be[0] at SS on the top of
# 2026-12-25, where the slice's first cell then took 900 ps in flat timing).
set_max_transition 320 [current_design]

set core_side [at_mean_arrival clk]

# scan chains
# The tester drives and strobes the chains with half the shift period.
set_input_delay {*}$core_side -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]

# functional ports
# They are held to the same share of the shift period as the scan ports, so
# that every path stays timed.
set functional_inputs [get_ports {host_* pc_* axil_*} -filter "direction == input"]
set functional_outputs [get_ports {host_* pc_* axil_*} -filter "direction == output"]
set_input_delay {*}$core_side -max 5000 $functional_inputs
set_input_delay {*}$core_side -min 0 $functional_inputs
set_output_delay {*}$core_side -max 5000 $functional_outputs
set_output_delay {*}$core_side -min 0 $functional_outputs

# resets
# rst_n and ctl_rst_n may change at any time and each meets a two-register
# synchronizer, so they keep only a one-period bound to the first stage.
set_input_delay -clock clk 0 [get_ports {rst_n ctl_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
