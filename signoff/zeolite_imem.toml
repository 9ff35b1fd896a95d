include = "signoff/zeolite_imem.limits.toml"
design = "designs/zeolite_imem.json"

[files]
synth = "build/zeolite_imem/orfs/results/asap7/zeolite_imem/base/1_2_yosys.v"
odb = "build/zeolite_imem/orfs/results/asap7/zeolite_imem/base/6_final.odb"
gds = "build/zeolite_imem/orfs/results/asap7/zeolite_imem/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/zeolite_imem.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/zeolite_imem.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"
