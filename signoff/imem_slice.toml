include = "signoff/imem_slice.limits.toml"
design = "designs/imem_slice.json"

[files]
synth = "build/imem_slice/orfs/results/asap7/imem_slice/base/1_2_yosys.v"
odb = "build/imem_slice/orfs/results/asap7/imem_slice/base/6_final.odb"
gds = "build/imem_slice/orfs/results/asap7/imem_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imem_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/imem_slice.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
