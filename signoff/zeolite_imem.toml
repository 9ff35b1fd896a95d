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

# partitions, by the abstracts of their placed databases
[[macro]]
name = "imem_slice"
lef = "build/zeolite_imem/abstract/imem_slice.lef"
lib = { slow = "build/zeolite_imem/abstract/imem_slice_slow.lib", typical = "build/zeolite_imem/abstract/imem_slice_typ.lib", fast = "build/zeolite_imem/abstract/imem_slice_fast.lib" }

[[macro]]
name = "imem_adu"
lef = "build/zeolite_imem/abstract/imem_adu.lef"
lib = { slow = "build/zeolite_imem/abstract/imem_adu_slow.lib", typical = "build/zeolite_imem/abstract/imem_adu_typ.lib", fast = "build/zeolite_imem/abstract/imem_adu_fast.lib" }

# scan ports: the register-port chain at half of cfg_clk, the core chains
# at half of clk, everything at half of the shift period in scan_shift
[[timing.port]]
name = "scan_in[41]"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out[41]"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_pct = [0.0, 50.0]

# functional ports keep their budgets in scan_shift
[[timing.port]]
name = "tr_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "alu_ctl*"
modes = ["scan_shift"]
output_ns = [0.0, 0.315]

[[timing.port]]
name = "byp_in*"
modes = ["scan_shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "byp_out*"
modes = ["scan_shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg_*"
modes = ["scan_shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
