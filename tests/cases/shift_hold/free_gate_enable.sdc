source constraints/spu_top_shift.sdc

# control clock gate's test enable left free
set_logic_dc [get_pins u_clock_reset.u_ctl_gate.u_cell/SE]
