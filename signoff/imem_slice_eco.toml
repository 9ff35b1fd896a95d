include = "signoff/imem_slice.limits.toml"
design = "build/eco/designs/imem_slice.json"

# Outputs of make eco-slice and the routed base. Set eco with -D to judge a
# rehearsal's outputs, and base to compare with a copy of its base database.

[vars]
eco = "build/eco/imem_slice"
base = "build/imem_slice/orfs/results/asap7/imem_slice/base"

[files]
synth = "$eco/imem_slice.synth.v"
odb = "$eco/orfs/results/asap7/imem_slice/squash/6_final.odb"
gds = "$eco/orfs/results/asap7/imem_slice/squash/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imem_slice.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/imem_slice.scan_shift.sdc"]

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_10130_", "_10131_", "_10132_", "_10803_"]
reason = "The ECO removes the old next-state gate of each squash flag (_10132_, _10131_, _10130_ and _10803_ for flags 0 to 3 on the wide-channel slice of run r32), an AND3 that drives nothing once the flag takes its new input. The names come from the base netlist and must be read again from the ECO's log on each base. Fill is taken out and put back around the new gates, and the placement comparison does not count it, so it is not listed."

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# port budgets, derived in the Timing budgets chapter, as in the base revision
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
