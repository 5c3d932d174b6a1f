source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 943.4 [get_ports clk]

# control clock
# The gate passes every other clk pulse, so ctl_clk rises on clk edges 1, 5, 9
# and falls on edges 2, 6, 10.
create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_ctl_gate.u_cell/GCLK]

# forwarded control clock
create_generated_clock -name ctl_clk_out -source [get_pins u_clock_reset.u_ctl_gate.u_cell/GCLK] \
  -divide_by 1 [get_ports ctl_clk_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# host request and response
set_input_delay {*}$core_side -max 425 [get_ports host_* -filter "direction == input"]
set_input_delay {*}$core_side -min 0 [get_ports host_* -filter "direction == input"]
set_output_delay {*}$core_side -max 425 [get_ports host_* -filter "direction == output"]
set_output_delay {*}$core_side -min 0 [get_ports host_* -filter "direction == output"]

# page-cache port
set_input_delay {*}$core_side -max 330 [get_ports pc_* -filter "direction == input"]
set_input_delay {*}$core_side -min 0 [get_ports pc_* -filter "direction == input"]
set_output_delay {*}$core_side -max 330 [get_ports pc_* -filter "direction == output"]
set_output_delay {*}$core_side -min 0 [get_ports pc_* -filter "direction == output"]

# AXI4-Lite
# The master runs on ctl_clk_out, so the budgets count from that clock at its
# pin, not from the control registers' mean arrival.
set control_side [list -clock ctl_clk_out -reference_pin [get_ports ctl_clk_out]]
set_input_delay {*}$control_side -max 940 [get_ports axil_* -filter "direction == input"]
set_input_delay {*}$control_side -min 0 [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$control_side -max 940 [get_ports axil_* -filter "direction == output"]
set_output_delay {*}$control_side -min 0 [get_ports axil_* -filter "direction == output"]

# resets
# rst_n and ctl_rst_n may change at any time and each meets a two-register
# synchronizer, so they keep only a one-period bound to the first stage.
set_input_delay -clock clk 0 [get_ports {rst_n ctl_rst_n}]
set_max_delay 943.4 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# scan ports
# The chains carry no traffic in functional mode and are held to half the
# period. Scan enable and test mode are static in functional mode. Where the
# flow leaves them free they get the whole period, so the scan enable tree is
# built without being hurried.
set_input_delay {*}$core_side -max 471.7 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 471.7 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
set_input_delay {*}$core_side -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0 [get_ports {scan_en test_mode}]

# The flow times both modes in one run with scan enable and test mode free.
# Both change only in shift mode, whose clock has ten times the period
# (spu_top_shift.sdc), so there their paths get ten cycles. Into a slice they
# meet the slice's own enable tree, which a single cycle cannot hold.
# Sign-off holds both at 0 in func mode and reads none of this.
if {[info exists ::env(SCAN_CONTROLS_FREE)] && $::env(SCAN_CONTROLS_FREE) == 1} {
  set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
  set_multicycle_path 9 -hold -end -from [get_ports {scan_en test_mode}]
}
