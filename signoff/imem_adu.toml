include = "signoff/imem_adu.limits.toml"
design = "designs/imem_adu.json"

[files]
synth = "build/imem_adu/orfs/results/asap7/imem_adu/base/1_2_yosys.v"
odb = "build/imem_adu/orfs/results/asap7/imem_adu/base/6_final.odb"
gds = "build/imem_adu/orfs/results/asap7/imem_adu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imem_adu.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/imem_adu.scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"
