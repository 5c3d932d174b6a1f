export DESIGN_NAME = spu_top
export DESIGN_NICKNAME = spu_top
# The slices hold the memories. Their views are loaded at the top too, since
# the RTL that names them is read with the top's.
MEMORIES = fakeram_256x64
SLICE_VIEWS ?= build/flow/spu_slice/views
BLOCK_LEFS = $(SLICE_VIEWS)/spu_slice.lef
export BLOCK_SLOW_LIBS = $(SLICE_VIEWS)/spu_slice_slow.lib
BLOCK_FAST_LIBS = $(SLICE_VIEWS)/spu_slice_fast.lib
BLOCK_TYPICAL_LIBS = $(SLICE_VIEWS)/spu_slice_typical.lib
include flow/common/asap7.mk

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = constraints/spu_top_func.sdc

# floorplan
export SPINE_HEIGHT_UM = 70
# The centre column carries the host pins on the north edge and the
# page-cache pins on the south edge within its own width: the slices reach to
# the die's edge and block M2 to M6, so a pin over a slice has no horizontal
# way into the column (global routing overflowed there, capacity 0, with pin
# fields of 80 and 240 um). 846 host pins on M5 and M7 at two tracks need 47
# um of edge; 60 um leaves room for the M7 straps.
export COLUMN_WIDTH_UM = 60
export PAIR_CHANNEL_UM = 6
export PORT_REACH_UM = 0
export CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = flow/spu_top/outline.tcl
export POST_FLOORPLAN_TCL = flow/spu_top/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = flow/spu_top/slices.tcl
export POST_TAPCELL_TCL = flow/spu_top/channels.tcl
# row pieces narrower than this hold no logic cell (channels.tcl)
export MIN_ROW_PIECE_UM = 3
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/spu_top/fastroute.tcl

# power grid
export PDN_TCL = flow/spu_top/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/spu_top/anchors.tcl
# The scan chains to the western slices run on to the centre column before
# they turn back to their slices, which evens out the chain lengths.
export SCAN_LEG_REACH_UM = 300
# The cells fill about a sixth of the spine and centre column, which are sized
# for the buses' wiring. A low density target spreads the bus stages along the
# spine. Routability inflation is left off, since at the start every bus net
# crosses the spine and the inflation only drove the cells to the density limit.
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 0
# Repair buffers on the long buses can land over a slice, up to half a slice
# from the nearest row, so legalization may move cells about 110 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# floorplan targets held by the floorplan check
export CORE_UTILIZATION_START = 0
export CORE_UTILIZATION_MAX = 70
export PAIR_CHANNEL_MAX_UM = 12
export SIGNAL_TOP_LAYER = M7
export SUPPLY_TOP_LAYER = M9
export PIN_SIDES = host_* north pc_* south * west
export PIN_LAYERS = M4 M5 M6 M7

# GDS: the routed slice's layout is merged into the top's
export ADDITIONAL_GDS = $(SLICE_VIEWS)/spu_slice.gds

# clock tree and routing
# Clock nets above the leaves are routed on M6 and M7, which the global
# router leaves almost free, and the tree is estimated as such routes came
# out: 15 ohm/um and 0.22 fF/um (flow/spu_top/cts_rc.tcl).
export LAYER_PARASITICS_FILE = flow/spu_top/cts_rc.tcl
export CLOCK_ROUTING_LAYERS = M6-M7
export CLOCK_WIRE_RESISTANCE = 1.5E-02
export CLOCK_WIRE_CAPACITANCE = 2.2E-01
# The global router reserves 10% of M6 and M7 rather than the platform's 25%
# (grt_layers.tcl, read with the floorplan and again before global routing).
# Clock nets above the leaves may use no other layer, and where the return
# and fold merge stages share the spine their trunks overflowed M7 beside the
# supply straps by one or two tracks a gcell (445 of an overflow of 618),
# while 1.4% of M7 was in use over the whole die.
export CLOCK_LAYER_ADJUSTMENT = 0.10
export PRE_GLOBAL_ROUTE_TCL = flow/spu_top/grt_layers.tcl
# The tree builder strings delay buffers ahead of the control clock gate; its
# clock pin is moved back up the chain after the tree (gate_latency.tcl).
# The gates whose enables come from input ports are split by location, so
# that each clone is a leaf driver and its clock pin is reached late enough
# for the port's budget. The host ports reach no gate enable. In the host
# response stage host_rsp_ready only picks the next state of the control
# registers and head copies, and the entry gates are enabled by the inputs'
# valids through registered write masks. The host input stage is ungated.
# Every gate of clk then gets delay buffers until its registers' median meets
# the free registers' median (gate_balance.tcl).
export ICG_GROUP_SIZE = 24
export ICG_SPLIT_CELL = ICGx1_ASAP7_75t_L
export ICG_SPLIT_ONLY = u_fold_mux.u_fold_port.* u_fold_mux.u_breq_port.* u_fold_mux.u_base_gate.*
export CLOCK_GATE_ALIGN = u_clock_reset.u_ctl_gate.u_cell
export CLOCK_GATE_CLOCK = ctl_clk
export CLOCK_GATE_BALANCE = clk
# Gates whose registers lie late lose the tree builder's delay buffers above
# them, and the balance buffers of early gates are counted to the nearest
# step. Feeding the gates still late from an earlier net is left off: it
# took the time of their enables, and setup at SS after global routing read
# -103.1 ps with it against -82.1 ps without.
export CLOCK_GATE_REMOVE_DELAYS = 1
export CLOCK_GATE_FEED_LATE = 0
export CLOCK_GATE_FEED_PS = 30
export CLOCK_GATE_ROUNDING = 0.5
# The H-tree wires its last branch points straight to the leaf buffers, and
# along the sparse east spine one such net spanned 134 x 62 um (0.59 ns of
# slew at the slow corner after global routing). Clock nets over 150 ps at
# placement, or 100 ps where they reach a register or slice clock pin, are
# split into groups of at most 120 um (width plus height), each behind its
# own buffer (clock_split.tcl).
export CLOCK_SPLIT_TCL = flow/spu_top/clock_split.tcl
export CLOCK_SPLIT_SLEW_PS = 150
export CLOCK_SPLIT_LEAF_SLEW_PS = 100
export CLOCK_SPLIT_SPAN_UM = 120
# Leaf nets whose register clock pins span more than this (width plus
# height) are cut into groups behind buffers of their own, since the router
# detoured the wide ones (clock_split.tcl).
export CLOCK_SPLIT_LEAF_SPAN_UM = 24
# The slices' clock pins are held off the tree, which then serves the
# registers alone, and each pin is fed after the gate hooks by a chain of
# its own from the ungated tree (slice_clocks.tcl). The insertion behind the
# pin is read from the slice's views, the midpoint of their clock tree paths
# (about 300 ps at SS and 190 ps at FF with the routed slice's parasitics
# and no cell driving the slice's clock pin);
# SLICE_CLOCK_INSERTION_SLOW_PS and SLICE_CLOCK_INSERTION_FAST_PS override it.
export SLICE_CLOCK_TCL = flow/spu_top/slice_clocks.tcl
# ctl_clk_out leaves with the control registers' clock (cts_pre.tcl)
export FORWARDED_CLOCK_PORTS = ctl_clk_out
export SLICE_CLOCK_PATTERN = u_slice*
export SLICE_CLOCK_PIN = clk
export SLICE_CLOCK_ROOT = clk
export SLICE_CLOCK_TOLERANCE_PS = 15
# With stages of up to 150 um, those the router took through the spine on M2
# to M5 came out up to 44 ps slower than placement parasitics gave, and whole
# chains -31 to +66 ps off. Stages of 100 um kept them within -27 and +36 ps.
export SLICE_CLOCK_STAGE_UM = 100
export SLICE_CLOCK_REACH_UM = 600
export SLICE_CLOCK_ROUNDS = 8
export SLICE_CLOCK_MAX_PADDING = 3
# The tree is not delayed at its top for the east slices. With one to three
# delay buffers there, input ports lost up to 79 ps of setup at SS after
# global routing (host_rsp_ready into u_return_mux.u_host, 91 port endpoints
# failing). The port budgets count from a reference register, whose late
# arrival moved 130 ps while the registers' median moved 74 ps.
export SLICE_CLOCK_ROOT_DELAYS = 0
# A chain stage at SS: the buffer, and the wire after it as a distributed
# line, fitted to the 24 stages of the retmux top's chains with global-route
# parasitics (12.5 ps rms a stage). Stages of about 115 um that the router
# took through the spine on M2 to M5 were up to 37 ps slower than those on
# M6 and M7, so each um of chain also costs 0.05 ps in the choice, about the
# spread that routing adds to a chain of a few stages.
export SLICE_CLOCK_CELL_PS = 50
export SLICE_CLOCK_WIRE_PS_UM2 = 0.0013
export SLICE_CLOCK_LENGTH_PS_UM = 0.05
# Slices whose pins are aimed off the common target (name and ps at SS,
# positive for later). Each offset is half the difference between the worst
# setup slack through the slice's outputs and into its inputs, with the pin
# on the target, read on the retmux top after global routing: u_slice0 28.0
# and -17.5 ps (req_base from u_req_west), u_slice2 46.8 and -27.3 ps,
# u_slice5 10.6 and 35.9 ps. The other slices keep over 120 ps on the worse
# side, or differ by less than the tolerance (u_slice7 33.8 and 40.8 ps).
# An offset is held to 30 ps, the port-register skew limit (47.2 ps from the
# mean, 5% of the period) less the feed's tolerance, and to what leaves 15
# ps of hold at FF on the other side, counting a ps at SS as a ps at FF. The
# slices named keep at least 36 ps there. Scan hops are left out, since the
# hold passes delay them at no cost to setup. The tree step cannot read these
# slacks itself, because it runs ahead of its own setup repair: there
# u_slice7's rsp_valid read -127.6 ps, and 12.7 ps on the database written
# after the repair.
export SLICE_CLOCK_OFFSETS = u_slice0 23 u_slice2 30 u_slice5 -13
# On five runs of the retmux top, global routes put the registers' median
# at SS 9 to 43 ps before placement parasitics did on the same database, and
# the step aims 20 ps earlier. Chains of 100 um stages came out within -27
# and +36 ps of their placement delay, +1.3 and +1.7 ps in the mean on two
# runs, which is left uncorrected.
export SLICE_CLOCK_TREE_ROUTE_PS = -20
export SLICE_CLOCK_CHAIN_ROUTE_PS_UM = 0
# Only setup is repaired in the tree step, up to the worst 5% of endpoints;
# hold follows in a session of the fast corner (make top-cts). With both
# corners loaded, hold repair stopped at the buffer limit (RSZ-0060, 11,016
# buffers) on a scan hop from the register file that read -512 ps, since the
# control clock's latency mixes the corners. The repair after global routing
# is the project's own (grt_repair.tcl): slews, capacitances and setup, with
# the hold buffers kept.
export POST_CTS_REPAIR = setup
export HOLD_SETUP_MARGIN = 300
# After global routing hold is repaired again
# (hold_grt.tcl, make top-grt), with setup read at the slow corner.
export HOLD_GRT_SLOW_SETUP_MARGIN = 10
# That margin did not hold in the session with both corners loaded: hold
# buffers of 109 to 167 ps at SS went onto input paths with 114 to 135 ps of
# setup slack there, for 41 to 61 ps of hold at FF. A last session at SS
# alone steps the hold buffers on each setup miss down these sizes
# (hold_trim.tcl). Each is narrower than the one before, so that a swapped
# cell never overlaps its neighbour.
export HOLD_TRIM_PATTERN = hold*
export HOLD_TRIM_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
export TNS_END_PERCENT = 5
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/common/grt_repair.tcl
# Detailed routing raised slews past the global routes' estimate: the release
# run's top met the 320 ps limit at global route and had 590 data pins over it
# at SS after routing. Slews are repaired to 20% under the limit.
export SLEW_MARGIN = 20
export DETAILED_ROUTE_END_ITERATION = 24
# final report: narrow row pieces of an older floorplan are removed first
export PRE_FINAL_REPORT_TCL = flow/spu_top/final_rows.tcl

# routed ECO (make top-eco, flow/common/eco.tcl), two sessions. The first
# loads all three corners: hold buffers on the worst path of each setup miss
# at SS become plain BUFx2 (the two-corner hold pass after global routing put
# 275 ps of them on host inputs that needed 13 ps at FF; rebuilt top of
# 2026-12-25), then slews, setup to 10 ps and hold to 8 ps, with the control
# clocks' hold paths left out. The second, at the fast corner alone, repairs
# the control clocks' hold paths, whose latency mixes the corners when more
# are loaded, and keeps 300 ps of fast-corner setup as the slow corner's
# stand-in; it then destroys every signal wire for a full route
# (the last step of make top-eco).
export ECO_TRIM_SLACK = 0
export ECO_TRIM_PATTERN = hold*
export ECO_TRIM_CELL = BUFx2_ASAP7_75t_R
export ECO_SETUP_MARGIN = 10
export ECO_SLEW_MARGIN = 20
# The clock step (flow/spu_top/eco_clocks.tcl) is not in make top-eco: in
# both of its trials (runs/2026-12-25-top-eco-clocks.rst) sign-off read
# worse than after the ECO without it. A source net that gains a feed keeps
# its routed parasitics in the session, without the new branch, so the
# repairs were made against clock arrivals that the routing did not keep.
# Its settings: clock nets over 100 ps of slew at SS, or 70 ps where they
# reach clock pins of registers or slices, are split into groups of 60 um,
# then 30 um; then each slice's clock pin is fed by a buffer of its own, or
# a chain of them every 150 um, so that its port registers, 296 ps behind
# the pin at SS (u_slice0 in the flat check of the ECO of 2026-12-25:
# 0.861 ns against 0.565 ns at its pin), meet the median of the top's
# registers; new clock nets are estimated on M3, since the router takes
# nets that reach clock pins down to M2 and M3.
export ECO_CLOCKS_TCL = flow/spu_top/eco_clocks.tcl
export ECO_CLOCK_CELL = BUFx12_ASAP7_75t_L
export ECO_CLOCK_WIRE_LAYER = M3
export ECO_CLOCK_CELL_PS = 40
export ECO_SLICE_PATTERN = u_slice*
export ECO_SLICE_CLOCK_PIN = clk
export ECO_SLICE_CLOCK_ROOT = clk
export ECO_SLICE_INSERTION_PS = 296
export ECO_SLICE_CLOCK_TOLERANCE_PS = 15
export ECO_SLICE_CLOCK_REACH_UM = 300
export ECO_SLICE_CLOCK_STAGE_UM = 150
export ECO_CLOCK_SPLIT_SLEW_PS = 100
export ECO_CLOCK_SPLIT_LEAF_SLEW_PS = 70
export ECO_CLOCK_SPLIT_SPAN_UM = 60
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_ROUTE_MODE = full
