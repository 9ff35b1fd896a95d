include = ["signoff/zeolite_imem.limits.toml", "signoff/zeolite_imem_sources.toml"]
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

# partitions: hardened blocks, by the abstracts of their routed databases
# and their GDS
[[macro]]
name = "imem_slice"
lef = "build/zeolite_imem/abstract/imem_slice.lef"
gds = "build/imem_slice/orfs/results/asap7/imem_slice/base/6_final.gds"
lib = { slow = "build/zeolite_imem/abstract/imem_slice_slow.lib", typical = "build/zeolite_imem/abstract/imem_slice_typ.lib", fast = "build/zeolite_imem/abstract/imem_slice_fast.lib" }

[[macro]]
name = "imem_adu"
lef = "build/zeolite_imem/abstract/imem_adu.lef"
gds = "build/imem_adu/orfs/results/asap7/imem_adu/base/6_final.gds"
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

# Crossings between cfg_clk and clk: the register port's four-phase
# handshake, and the two resets (specification, Clocking and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_regmap.acknowledge", "u_regport.request", "rst_access_n"]
reason = "The register port's handshake: the request crosses from cfg_clk into clk, and the acknowledge and the reset state of the handshake's core side back, each through a two-stage synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.meta", "u_core_rst_sync.released", "u_core_rst_to_cfg.meta", "u_core_rst_to_cfg.released"]
reason = "The core reset is asserted asynchronously and released through a synchronizer in each clock domain."

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync.meta", "u_cfg_rst_sync.released", "u_cfg_rst_to_core.meta", "u_cfg_rst_to_core.released"]
reason = "The register-port reset is asserted asynchronously and released through a synchronizer in each clock domain."

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_wdata", "u_regport.request_addr"]
to = ["u_regmap.access_write", "u_regmap.access_wdata", "u_regmap.access_addr"]
reason = "The request's fields are registered in cfg_clk before the request rises and hold while it is high; the access registers are clocked through a gate that the synchronized request opens."

[[crossing]]
scheme = "qualified"
from = ["u_regmap.response_data"]
to = ["u_regport.response_q"]
reason = "The response is registered in clk before the acknowledge rises and holds while it is high; response_q is clocked through a gate that the synchronized acknowledge opens."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address whose bits 1:0 are ignored (Interface chapter); the register port takes reg_addr[15:2]."
