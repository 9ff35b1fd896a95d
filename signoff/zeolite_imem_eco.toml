include = ["signoff/zeolite_imem.limits.toml", "signoff/zeolite_imem_sources.toml"]
design = "build/eco/designs/zeolite_imem.json"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"
