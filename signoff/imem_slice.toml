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

# port budgets, derived in the Timing budgets chapter
[[timing.port]]
name = "bc_field*"
modes = ["func"]
input_ns = [0.0, 0.561]

[[timing.port]]
name = "alu_ctl*"
modes = ["func"]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.661]
output_ns = [0.0, 0.661]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "Every level declares test_mode for a uniform scan interface; the slice has no reset bypass or other logic that reads it."
