include = ["signoff/spu_top.limits.toml", "signoff/spu_top.sources.toml"]
design = "designs/spu_top.json"

[vars]
slice_views = "build/flow/spu_slice/views"

[files]
synth = "build/flow/spu_top/results/asap7/spu_top/base/1_2_yosys.v"
odb = "build/flow/spu_top/results/asap7/spu_top/base/6_final.odb"
gds = "build/flow/spu_top/results/asap7/spu_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "spu_slice"
lef = "$slice_views/spu_slice.lef"
gds = "build/flow/spu_slice/results/asap7/spu_slice/base/6_final.gds"
lib = { slow = "$slice_views/spu_slice_slow.lib", typical = "$slice_views/spu_slice_typical.lib", fast = "$slice_views/spu_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/spu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spu_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL passes the slices' chains through"

[power]
workload = "test=workload"

# scan ports in functional mode: half the period each way, since only the
# shift mode uses them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4717]
output_ns = [0.0, 0.4717]

# every port in shift mode: half the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# coverage points that no input reaches
[[coverage.exclude]]
module = "fold_sequencer"
text = ["default: begin"]
reason = "the state register holds only the eleven named codes after reset and each has its own arm; the spare codes exist only before the first reset"

[[coverage.exclude]]
module = "slice_port"
text = ["if (buffer_fetching[entry]) begin"]
reason = "a refetch leaves only outside the line's fold window or with the token that closes it; a later fold's base request queues behind the refetch and base lines return in request order, so no token for the line arrives while its refetch is outstanding"

[[coverage.exclude]]
module = "merge_stage"
text = ["if (in_last[current]) begin"]
reason = "a line is parked only behind a first beat that is not the last, so the open line is a two-beat read response and its next beat is always its last"
