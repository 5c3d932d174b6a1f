source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
# The library mapping below runs ABC once, so the generic pass skips it.
synth -flatten -run :fine
synth -top $::env(DESIGN_NAME) -run fine: -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# Every group of at least eight enabled registers gets an ICG. Its test
# enable is tied low here and joined to scan_en when the flops become scan flops.
# Registers marked no_clock_gate keep their enables as data multiplexers,
# since their enables arrive too late for a gate.
dffunmap -ce-only a:no_clock_gate
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# registers and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# mapping with one round of delay restructuring
# The platform's speed script runs five rounds. The last four added 2,977
# cells to the slice (NAND2, OA211 and inverters above all) and no setup
# slack at placement, where the worst paths start at input pins whose delay
# ABC does not see.
set abc_script {+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c}
lset abc_args [expr {[lsearch -exact $abc_args -script] + 1}] $abc_script
abc {*}$abc_args
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
