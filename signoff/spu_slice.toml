include = "signoff/spu_slice.limits.toml"
design = "designs/spu_slice.json"

[files]
synth = "build/flow/spu_slice/results/asap7/spu_slice/base/1_2_yosys.v"
odb = "build/flow/spu_slice/results/asap7/spu_slice/base/6_final.odb"
gds = "build/flow/spu_slice/results/asap7/spu_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/spu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"

# the clock gates' outputs carry a copy of clk in shift mode
[[timing.clock]]
name = "gated_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# slice port budgets: the top's bus stage takes 60% of the period less setup
# uncertainty from its launch register to the slice pin, and inputs change no
# earlier than 25 ps after the mean arrival (the launch register's least
# clock-to-output at FF is 27.6 ps)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.5492]
output_ns = [0.0, 0.5492]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 5.983]
output_ns = [0.0, 5.983]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# coverage points that no input reaches
[[coverage.exclude]]
module = "fold_sequencer"
text = ["default: begin"]
reason = "the state register holds only the eleven named codes after reset and each has its own arm; the spare codes exist only before the first reset"

[[coverage.exclude]]
module = "slice_port"
text = ["if (buffer_fetching[entry]) begin"]
reason = "a refetch leaves only outside the line's fold window or with the token that closes it; a later fold's base request queues behind the refetch and base lines return in request order, so no token for the line arrives while its refetch is outstanding"

# the slice's clock gates take their test enable from scan_en, and test_mode
# stays a port so that every level has the same test interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no control clock gate; its gates take their test enable from scan_en"
