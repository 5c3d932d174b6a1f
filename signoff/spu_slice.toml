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
