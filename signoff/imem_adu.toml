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

# The bench runs the whole top, whose slices hold the memories
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# port budgets, derived in the Timing budgets chapter
[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = "bc*"
modes = ["func"]
output_ns = [0.0, 0.681]

[[timing.port]]
name = "dt_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "ecc_*"
modes = ["func"]
output_ns = [0.0, 0.444]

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
reason = "Every level declares test_mode for a uniform scan interface; the action-data unit has no reset bypass or other logic that reads it."
