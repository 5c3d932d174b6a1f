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
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, and the top's chains are joined to the slices' first chain inputs; the RTL passes the slices' chains through. A slice reads its scan inputs only with scan_en high, which the slice's own equiv and rtl checks hold low"

# structure
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every register access completes with an OKAY response"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "register accesses are whole 32-bit words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
  "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "the only writable register is the 4-bit control field in byte 0"

[[allow]]
what = "unread_input"
names = ["pc_base_addr[0]", "pc_base_addr[1]", "pc_base_addr[2]", "pc_base_addr[3]", "pc_base_addr[4]", "pc_base_addr[5]"]
reason = "base lines return in request order and are routed by their page (pc_base_addr[13:6]); the line offset is not needed"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_sync.first_stage_n"]
modes = ["func"]
reason = "asynchronous core reset, released through a two-register synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_clock_reset.u_ctl_sync.first_stage_n"]
modes = ["func"]
reason = "asynchronous control reset, released through a two-register synchronizer on clk"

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
