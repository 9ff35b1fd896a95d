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

# IR sources: the crossings of the top's M9 straps with the chip grid
# above, which runs east and west at a pitch of 20 um (flow/zeolite_imem/ir_sources.tcl)
[power]
sources.VDD = [
  ["M9", 6.816, 10.0],
  ["M9", 6.816, 30.0],
  ["M9", 6.816, 50.0],
  ["M9", 6.816, 70.0],
  ["M9", 6.816, 90.0],
  ["M9", 6.816, 110.0],
  ["M9", 6.816, 130.0],
  ["M9", 28.416, 10.0],
  ["M9", 28.416, 30.0],
  ["M9", 28.416, 50.0],
  ["M9", 28.416, 70.0],
  ["M9", 28.416, 90.0],
  ["M9", 28.416, 110.0],
  ["M9", 28.416, 130.0],
  ["M9", 50.016, 10.0],
  ["M9", 50.016, 30.0],
  ["M9", 50.016, 50.0],
  ["M9", 50.016, 70.0],
  ["M9", 50.016, 90.0],
  ["M9", 50.016, 110.0],
  ["M9", 50.016, 130.0],
  ["M9", 71.616, 10.0],
  ["M9", 71.616, 30.0],
  ["M9", 71.616, 50.0],
  ["M9", 71.616, 70.0],
  ["M9", 71.616, 90.0],
  ["M9", 71.616, 110.0],
  ["M9", 71.616, 130.0],
  ["M9", 93.216, 10.0],
  ["M9", 93.216, 30.0],
  ["M9", 93.216, 50.0],
  ["M9", 93.216, 70.0],
  ["M9", 93.216, 90.0],
  ["M9", 93.216, 110.0],
  ["M9", 93.216, 130.0],
  ["M9", 114.816, 10.0],
  ["M9", 114.816, 30.0],
  ["M9", 114.816, 50.0],
  ["M9", 114.816, 70.0],
  ["M9", 114.816, 90.0],
  ["M9", 114.816, 110.0],
  ["M9", 114.816, 130.0],
  ["M9", 136.416, 10.0],
  ["M9", 136.416, 30.0],
  ["M9", 136.416, 50.0],
  ["M9", 136.416, 70.0],
  ["M9", 136.416, 90.0],
  ["M9", 136.416, 110.0],
  ["M9", 136.416, 130.0],
  ["M9", 158.016, 10.0],
  ["M9", 158.016, 30.0],
  ["M9", 158.016, 50.0],
  ["M9", 158.016, 70.0],
  ["M9", 158.016, 90.0],
  ["M9", 158.016, 110.0],
  ["M9", 158.016, 130.0],
  ["M9", 179.616, 10.0],
  ["M9", 179.616, 30.0],
  ["M9", 179.616, 50.0],
  ["M9", 179.616, 70.0],
  ["M9", 179.616, 90.0],
  ["M9", 179.616, 110.0],
  ["M9", 179.616, 130.0],
  ["M9", 201.216, 10.0],
  ["M9", 201.216, 30.0],
  ["M9", 201.216, 50.0],
  ["M9", 201.216, 70.0],
  ["M9", 201.216, 90.0],
  ["M9", 201.216, 110.0],
  ["M9", 201.216, 130.0],
  ["M9", 222.816, 10.0],
  ["M9", 222.816, 30.0],
  ["M9", 222.816, 50.0],
  ["M9", 222.816, 70.0],
  ["M9", 222.816, 90.0],
  ["M9", 222.816, 110.0],
  ["M9", 222.816, 130.0],
  ["M9", 244.416, 10.0],
  ["M9", 244.416, 30.0],
  ["M9", 244.416, 50.0],
  ["M9", 244.416, 70.0],
  ["M9", 244.416, 90.0],
  ["M9", 244.416, 110.0],
  ["M9", 244.416, 130.0],
  ["M9", 266.016, 10.0],
  ["M9", 266.016, 30.0],
  ["M9", 266.016, 50.0],
  ["M9", 266.016, 70.0],
  ["M9", 266.016, 90.0],
  ["M9", 266.016, 110.0],
  ["M9", 266.016, 130.0],
  ["M9", 287.616, 10.0],
  ["M9", 287.616, 30.0],
  ["M9", 287.616, 50.0],
  ["M9", 287.616, 70.0],
  ["M9", 287.616, 90.0],
  ["M9", 287.616, 110.0],
  ["M9", 287.616, 130.0],
  ["M9", 309.216, 10.0],
  ["M9", 309.216, 30.0],
  ["M9", 309.216, 50.0],
  ["M9", 309.216, 70.0],
  ["M9", 309.216, 90.0],
  ["M9", 309.216, 110.0],
  ["M9", 309.216, 130.0],
  ["M9", 330.816, 10.0],
  ["M9", 330.816, 30.0],
  ["M9", 330.816, 50.0],
  ["M9", 330.816, 70.0],
  ["M9", 330.816, 90.0],
  ["M9", 330.816, 110.0],
  ["M9", 330.816, 130.0],
  ["M9", 352.416, 10.0],
  ["M9", 352.416, 30.0],
  ["M9", 352.416, 50.0],
  ["M9", 352.416, 70.0],
  ["M9", 352.416, 90.0],
  ["M9", 352.416, 110.0],
  ["M9", 352.416, 130.0],
  ["M9", 374.016, 10.0],
  ["M9", 374.016, 30.0],
  ["M9", 374.016, 50.0],
  ["M9", 374.016, 70.0],
  ["M9", 374.016, 90.0],
  ["M9", 374.016, 110.0],
  ["M9", 374.016, 130.0],
  ["M9", 395.616, 10.0],
  ["M9", 395.616, 30.0],
  ["M9", 395.616, 50.0],
  ["M9", 395.616, 70.0],
  ["M9", 395.616, 90.0],
  ["M9", 395.616, 110.0],
  ["M9", 395.616, 130.0],
  ["M9", 417.216, 10.0],
  ["M9", 417.216, 30.0],
  ["M9", 417.216, 50.0],
  ["M9", 417.216, 70.0],
  ["M9", 417.216, 90.0],
  ["M9", 417.216, 110.0],
  ["M9", 417.216, 130.0],
  ["M9", 438.816, 10.0],
  ["M9", 438.816, 30.0],
  ["M9", 438.816, 50.0],
  ["M9", 438.816, 70.0],
  ["M9", 438.816, 90.0],
  ["M9", 438.816, 110.0],
  ["M9", 438.816, 130.0],
  ["M9", 460.416, 10.0],
  ["M9", 460.416, 30.0],
  ["M9", 460.416, 50.0],
  ["M9", 460.416, 70.0],
  ["M9", 460.416, 90.0],
  ["M9", 460.416, 110.0],
  ["M9", 460.416, 130.0],
  ["M9", 482.016, 10.0],
  ["M9", 482.016, 30.0],
  ["M9", 482.016, 50.0],
  ["M9", 482.016, 70.0],
  ["M9", 482.016, 90.0],
  ["M9", 482.016, 110.0],
  ["M9", 482.016, 130.0],
  ["M9", 503.616, 10.0],
  ["M9", 503.616, 30.0],
  ["M9", 503.616, 50.0],
  ["M9", 503.616, 70.0],
  ["M9", 503.616, 90.0],
  ["M9", 503.616, 110.0],
  ["M9", 503.616, 130.0],
  ["M9", 525.216, 10.0],
  ["M9", 525.216, 30.0],
  ["M9", 525.216, 50.0],
  ["M9", 525.216, 70.0],
  ["M9", 525.216, 90.0],
  ["M9", 525.216, 110.0],
  ["M9", 525.216, 130.0],
  ["M9", 546.816, 10.0],
  ["M9", 546.816, 30.0],
  ["M9", 546.816, 50.0],
  ["M9", 546.816, 70.0],
  ["M9", 546.816, 90.0],
  ["M9", 546.816, 110.0],
  ["M9", 546.816, 130.0],
  ["M9", 568.416, 10.0],
  ["M9", 568.416, 30.0],
  ["M9", 568.416, 50.0],
  ["M9", 568.416, 70.0],
  ["M9", 568.416, 90.0],
  ["M9", 568.416, 110.0],
  ["M9", 568.416, 130.0],
  ["M9", 590.016, 10.0],
  ["M9", 590.016, 30.0],
  ["M9", 590.016, 50.0],
  ["M9", 590.016, 70.0],
  ["M9", 590.016, 90.0],
  ["M9", 590.016, 110.0],
  ["M9", 590.016, 130.0],
  ["M9", 611.616, 10.0],
  ["M9", 611.616, 30.0],
  ["M9", 611.616, 50.0],
  ["M9", 611.616, 70.0],
  ["M9", 611.616, 90.0],
  ["M9", 611.616, 110.0],
  ["M9", 611.616, 130.0],
  ["M9", 633.216, 10.0],
  ["M9", 633.216, 30.0],
  ["M9", 633.216, 50.0],
  ["M9", 633.216, 70.0],
  ["M9", 633.216, 90.0],
  ["M9", 633.216, 110.0],
  ["M9", 633.216, 130.0],
  ["M9", 654.816, 10.0],
  ["M9", 654.816, 30.0],
  ["M9", 654.816, 50.0],
  ["M9", 654.816, 70.0],
  ["M9", 654.816, 90.0],
  ["M9", 654.816, 110.0],
  ["M9", 654.816, 130.0],
  ["M9", 676.416, 10.0],
  ["M9", 676.416, 30.0],
  ["M9", 676.416, 50.0],
  ["M9", 676.416, 70.0],
  ["M9", 676.416, 90.0],
  ["M9", 676.416, 110.0],
  ["M9", 676.416, 130.0],
  ["M9", 698.016, 10.0],
  ["M9", 698.016, 30.0],
  ["M9", 698.016, 50.0],
  ["M9", 698.016, 70.0],
  ["M9", 698.016, 90.0],
  ["M9", 698.016, 110.0],
  ["M9", 698.016, 130.0],
  ["M9", 719.616, 10.0],
  ["M9", 719.616, 30.0],
  ["M9", 719.616, 50.0],
  ["M9", 719.616, 70.0],
  ["M9", 719.616, 90.0],
  ["M9", 719.616, 110.0],
  ["M9", 719.616, 130.0],
  ["M9", 741.216, 10.0],
  ["M9", 741.216, 30.0],
  ["M9", 741.216, 50.0],
  ["M9", 741.216, 70.0],
  ["M9", 741.216, 90.0],
  ["M9", 741.216, 110.0],
  ["M9", 741.216, 130.0],
  ["M9", 762.816, 10.0],
  ["M9", 762.816, 30.0],
  ["M9", 762.816, 50.0],
  ["M9", 762.816, 70.0],
  ["M9", 762.816, 90.0],
  ["M9", 762.816, 110.0],
  ["M9", 762.816, 130.0],
  ["M9", 784.416, 10.0],
  ["M9", 784.416, 30.0],
  ["M9", 784.416, 50.0],
  ["M9", 784.416, 70.0],
  ["M9", 784.416, 90.0],
  ["M9", 784.416, 110.0],
  ["M9", 784.416, 130.0],
  ["M9", 806.016, 10.0],
  ["M9", 806.016, 30.0],
  ["M9", 806.016, 50.0],
  ["M9", 806.016, 70.0],
  ["M9", 806.016, 90.0],
  ["M9", 806.016, 110.0],
  ["M9", 806.016, 130.0],
  ["M9", 827.616, 10.0],
  ["M9", 827.616, 30.0],
  ["M9", 827.616, 50.0],
  ["M9", 827.616, 70.0],
  ["M9", 827.616, 90.0],
  ["M9", 827.616, 110.0],
  ["M9", 827.616, 130.0],
  ["M9", 849.216, 10.0],
  ["M9", 849.216, 30.0],
  ["M9", 849.216, 50.0],
  ["M9", 849.216, 70.0],
  ["M9", 849.216, 90.0],
  ["M9", 849.216, 110.0],
  ["M9", 849.216, 130.0],
  ["M9", 870.816, 10.0],
  ["M9", 870.816, 30.0],
  ["M9", 870.816, 50.0],
  ["M9", 870.816, 70.0],
  ["M9", 870.816, 90.0],
  ["M9", 870.816, 110.0],
  ["M9", 870.816, 130.0],
  ["M9", 892.416, 10.0],
  ["M9", 892.416, 30.0],
  ["M9", 892.416, 50.0],
  ["M9", 892.416, 70.0],
  ["M9", 892.416, 90.0],
  ["M9", 892.416, 110.0],
  ["M9", 892.416, 130.0],
  ["M9", 914.016, 10.0],
  ["M9", 914.016, 30.0],
  ["M9", 914.016, 50.0],
  ["M9", 914.016, 70.0],
  ["M9", 914.016, 90.0],
  ["M9", 914.016, 110.0],
  ["M9", 914.016, 130.0],
  ["M9", 935.616, 10.0],
  ["M9", 935.616, 30.0],
  ["M9", 935.616, 50.0],
  ["M9", 935.616, 70.0],
  ["M9", 935.616, 90.0],
  ["M9", 935.616, 110.0],
  ["M9", 935.616, 130.0],
  ["M9", 957.216, 10.0],
  ["M9", 957.216, 30.0],
  ["M9", 957.216, 50.0],
  ["M9", 957.216, 70.0],
  ["M9", 957.216, 90.0],
  ["M9", 957.216, 110.0],
  ["M9", 957.216, 130.0],
  ["M9", 978.816, 10.0],
  ["M9", 978.816, 30.0],
  ["M9", 978.816, 50.0],
  ["M9", 978.816, 70.0],
  ["M9", 978.816, 90.0],
  ["M9", 978.816, 110.0],
  ["M9", 978.816, 130.0],
  ["M9", 1000.416, 10.0],
  ["M9", 1000.416, 30.0],
  ["M9", 1000.416, 50.0],
  ["M9", 1000.416, 70.0],
  ["M9", 1000.416, 90.0],
  ["M9", 1000.416, 110.0],
  ["M9", 1000.416, 130.0],
  ["M9", 1022.016, 10.0],
  ["M9", 1022.016, 30.0],
  ["M9", 1022.016, 50.0],
  ["M9", 1022.016, 70.0],
  ["M9", 1022.016, 90.0],
  ["M9", 1022.016, 110.0],
  ["M9", 1022.016, 130.0],
  ["M9", 1043.616, 10.0],
  ["M9", 1043.616, 30.0],
  ["M9", 1043.616, 50.0],
  ["M9", 1043.616, 70.0],
  ["M9", 1043.616, 90.0],
  ["M9", 1043.616, 110.0],
  ["M9", 1043.616, 130.0],
  ["M9", 1065.216, 10.0],
  ["M9", 1065.216, 30.0],
  ["M9", 1065.216, 50.0],
  ["M9", 1065.216, 70.0],
  ["M9", 1065.216, 90.0],
  ["M9", 1065.216, 110.0],
  ["M9", 1065.216, 130.0],
  ["M9", 1086.816, 10.0],
  ["M9", 1086.816, 30.0],
  ["M9", 1086.816, 50.0],
  ["M9", 1086.816, 70.0],
  ["M9", 1086.816, 90.0],
  ["M9", 1086.816, 110.0],
  ["M9", 1086.816, 130.0],
  ["M9", 1108.416, 10.0],
  ["M9", 1108.416, 30.0],
  ["M9", 1108.416, 50.0],
  ["M9", 1108.416, 70.0],
  ["M9", 1108.416, 90.0],
  ["M9", 1108.416, 110.0],
  ["M9", 1108.416, 130.0],
  ["M9", 1130.016, 10.0],
  ["M9", 1130.016, 30.0],
  ["M9", 1130.016, 50.0],
  ["M9", 1130.016, 70.0],
  ["M9", 1130.016, 90.0],
  ["M9", 1130.016, 110.0],
  ["M9", 1130.016, 130.0],
  ["M9", 1151.616, 10.0],
  ["M9", 1151.616, 30.0],
  ["M9", 1151.616, 50.0],
  ["M9", 1151.616, 70.0],
  ["M9", 1151.616, 90.0],
  ["M9", 1151.616, 110.0],
  ["M9", 1151.616, 130.0],
]
sources.VSS = [
  ["M9", 4.216, 10.0],
  ["M9", 4.216, 30.0],
  ["M9", 4.216, 50.0],
  ["M9", 4.216, 70.0],
  ["M9", 4.216, 90.0],
  ["M9", 4.216, 110.0],
  ["M9", 4.216, 130.0],
  ["M9", 25.816, 10.0],
  ["M9", 25.816, 30.0],
  ["M9", 25.816, 50.0],
  ["M9", 25.816, 70.0],
  ["M9", 25.816, 90.0],
  ["M9", 25.816, 110.0],
  ["M9", 25.816, 130.0],
  ["M9", 47.416, 10.0],
  ["M9", 47.416, 30.0],
  ["M9", 47.416, 50.0],
  ["M9", 47.416, 70.0],
  ["M9", 47.416, 90.0],
  ["M9", 47.416, 110.0],
  ["M9", 47.416, 130.0],
  ["M9", 69.016, 10.0],
  ["M9", 69.016, 30.0],
  ["M9", 69.016, 50.0],
  ["M9", 69.016, 70.0],
  ["M9", 69.016, 90.0],
  ["M9", 69.016, 110.0],
  ["M9", 69.016, 130.0],
  ["M9", 90.616, 10.0],
  ["M9", 90.616, 30.0],
  ["M9", 90.616, 50.0],
  ["M9", 90.616, 70.0],
  ["M9", 90.616, 90.0],
  ["M9", 90.616, 110.0],
  ["M9", 90.616, 130.0],
  ["M9", 112.216, 10.0],
  ["M9", 112.216, 30.0],
  ["M9", 112.216, 50.0],
  ["M9", 112.216, 70.0],
  ["M9", 112.216, 90.0],
  ["M9", 112.216, 110.0],
  ["M9", 112.216, 130.0],
  ["M9", 133.816, 10.0],
  ["M9", 133.816, 30.0],
  ["M9", 133.816, 50.0],
  ["M9", 133.816, 70.0],
  ["M9", 133.816, 90.0],
  ["M9", 133.816, 110.0],
  ["M9", 133.816, 130.0],
  ["M9", 155.416, 10.0],
  ["M9", 155.416, 30.0],
  ["M9", 155.416, 50.0],
  ["M9", 155.416, 70.0],
  ["M9", 155.416, 90.0],
  ["M9", 155.416, 110.0],
  ["M9", 155.416, 130.0],
  ["M9", 177.016, 10.0],
  ["M9", 177.016, 30.0],
  ["M9", 177.016, 50.0],
  ["M9", 177.016, 70.0],
  ["M9", 177.016, 90.0],
  ["M9", 177.016, 110.0],
  ["M9", 177.016, 130.0],
  ["M9", 198.616, 10.0],
  ["M9", 198.616, 30.0],
  ["M9", 198.616, 50.0],
  ["M9", 198.616, 70.0],
  ["M9", 198.616, 90.0],
  ["M9", 198.616, 110.0],
  ["M9", 198.616, 130.0],
  ["M9", 220.216, 10.0],
  ["M9", 220.216, 30.0],
  ["M9", 220.216, 50.0],
  ["M9", 220.216, 70.0],
  ["M9", 220.216, 90.0],
  ["M9", 220.216, 110.0],
  ["M9", 220.216, 130.0],
  ["M9", 241.816, 10.0],
  ["M9", 241.816, 30.0],
  ["M9", 241.816, 50.0],
  ["M9", 241.816, 70.0],
  ["M9", 241.816, 90.0],
  ["M9", 241.816, 110.0],
  ["M9", 241.816, 130.0],
  ["M9", 263.416, 10.0],
  ["M9", 263.416, 30.0],
  ["M9", 263.416, 50.0],
  ["M9", 263.416, 70.0],
  ["M9", 263.416, 90.0],
  ["M9", 263.416, 110.0],
  ["M9", 263.416, 130.0],
  ["M9", 285.016, 10.0],
  ["M9", 285.016, 30.0],
  ["M9", 285.016, 50.0],
  ["M9", 285.016, 70.0],
  ["M9", 285.016, 90.0],
  ["M9", 285.016, 110.0],
  ["M9", 285.016, 130.0],
  ["M9", 306.616, 10.0],
  ["M9", 306.616, 30.0],
  ["M9", 306.616, 50.0],
  ["M9", 306.616, 70.0],
  ["M9", 306.616, 90.0],
  ["M9", 306.616, 110.0],
  ["M9", 306.616, 130.0],
  ["M9", 328.216, 10.0],
  ["M9", 328.216, 30.0],
  ["M9", 328.216, 50.0],
  ["M9", 328.216, 70.0],
  ["M9", 328.216, 90.0],
  ["M9", 328.216, 110.0],
  ["M9", 328.216, 130.0],
  ["M9", 349.816, 10.0],
  ["M9", 349.816, 30.0],
  ["M9", 349.816, 50.0],
  ["M9", 349.816, 70.0],
  ["M9", 349.816, 90.0],
  ["M9", 349.816, 110.0],
  ["M9", 349.816, 130.0],
  ["M9", 371.416, 10.0],
  ["M9", 371.416, 30.0],
  ["M9", 371.416, 50.0],
  ["M9", 371.416, 70.0],
  ["M9", 371.416, 90.0],
  ["M9", 371.416, 110.0],
  ["M9", 371.416, 130.0],
  ["M9", 393.016, 10.0],
  ["M9", 393.016, 30.0],
  ["M9", 393.016, 50.0],
  ["M9", 393.016, 70.0],
  ["M9", 393.016, 90.0],
  ["M9", 393.016, 110.0],
  ["M9", 393.016, 130.0],
  ["M9", 414.616, 10.0],
  ["M9", 414.616, 30.0],
  ["M9", 414.616, 50.0],
  ["M9", 414.616, 70.0],
  ["M9", 414.616, 90.0],
  ["M9", 414.616, 110.0],
  ["M9", 414.616, 130.0],
  ["M9", 436.216, 10.0],
  ["M9", 436.216, 30.0],
  ["M9", 436.216, 50.0],
  ["M9", 436.216, 70.0],
  ["M9", 436.216, 90.0],
  ["M9", 436.216, 110.0],
  ["M9", 436.216, 130.0],
  ["M9", 457.816, 10.0],
  ["M9", 457.816, 30.0],
  ["M9", 457.816, 50.0],
  ["M9", 457.816, 70.0],
  ["M9", 457.816, 90.0],
  ["M9", 457.816, 110.0],
  ["M9", 457.816, 130.0],
  ["M9", 479.416, 10.0],
  ["M9", 479.416, 30.0],
  ["M9", 479.416, 50.0],
  ["M9", 479.416, 70.0],
  ["M9", 479.416, 90.0],
  ["M9", 479.416, 110.0],
  ["M9", 479.416, 130.0],
  ["M9", 501.016, 10.0],
  ["M9", 501.016, 30.0],
  ["M9", 501.016, 50.0],
  ["M9", 501.016, 70.0],
  ["M9", 501.016, 90.0],
  ["M9", 501.016, 110.0],
  ["M9", 501.016, 130.0],
  ["M9", 522.616, 10.0],
  ["M9", 522.616, 30.0],
  ["M9", 522.616, 50.0],
  ["M9", 522.616, 70.0],
  ["M9", 522.616, 90.0],
  ["M9", 522.616, 110.0],
  ["M9", 522.616, 130.0],
  ["M9", 544.216, 10.0],
  ["M9", 544.216, 30.0],
  ["M9", 544.216, 50.0],
  ["M9", 544.216, 70.0],
  ["M9", 544.216, 90.0],
  ["M9", 544.216, 110.0],
  ["M9", 544.216, 130.0],
  ["M9", 565.816, 10.0],
  ["M9", 565.816, 30.0],
  ["M9", 565.816, 50.0],
  ["M9", 565.816, 70.0],
  ["M9", 565.816, 90.0],
  ["M9", 565.816, 110.0],
  ["M9", 565.816, 130.0],
  ["M9", 587.416, 10.0],
  ["M9", 587.416, 30.0],
  ["M9", 587.416, 50.0],
  ["M9", 587.416, 70.0],
  ["M9", 587.416, 90.0],
  ["M9", 587.416, 110.0],
  ["M9", 587.416, 130.0],
  ["M9", 609.016, 10.0],
  ["M9", 609.016, 30.0],
  ["M9", 609.016, 50.0],
  ["M9", 609.016, 70.0],
  ["M9", 609.016, 90.0],
  ["M9", 609.016, 110.0],
  ["M9", 609.016, 130.0],
  ["M9", 630.616, 10.0],
  ["M9", 630.616, 30.0],
  ["M9", 630.616, 50.0],
  ["M9", 630.616, 70.0],
  ["M9", 630.616, 90.0],
  ["M9", 630.616, 110.0],
  ["M9", 630.616, 130.0],
  ["M9", 652.216, 10.0],
  ["M9", 652.216, 30.0],
  ["M9", 652.216, 50.0],
  ["M9", 652.216, 70.0],
  ["M9", 652.216, 90.0],
  ["M9", 652.216, 110.0],
  ["M9", 652.216, 130.0],
  ["M9", 673.816, 10.0],
  ["M9", 673.816, 30.0],
  ["M9", 673.816, 50.0],
  ["M9", 673.816, 70.0],
  ["M9", 673.816, 90.0],
  ["M9", 673.816, 110.0],
  ["M9", 673.816, 130.0],
  ["M9", 695.416, 10.0],
  ["M9", 695.416, 30.0],
  ["M9", 695.416, 50.0],
  ["M9", 695.416, 70.0],
  ["M9", 695.416, 90.0],
  ["M9", 695.416, 110.0],
  ["M9", 695.416, 130.0],
  ["M9", 717.016, 10.0],
  ["M9", 717.016, 30.0],
  ["M9", 717.016, 50.0],
  ["M9", 717.016, 70.0],
  ["M9", 717.016, 90.0],
  ["M9", 717.016, 110.0],
  ["M9", 717.016, 130.0],
  ["M9", 738.616, 10.0],
  ["M9", 738.616, 30.0],
  ["M9", 738.616, 50.0],
  ["M9", 738.616, 70.0],
  ["M9", 738.616, 90.0],
  ["M9", 738.616, 110.0],
  ["M9", 738.616, 130.0],
  ["M9", 760.216, 10.0],
  ["M9", 760.216, 30.0],
  ["M9", 760.216, 50.0],
  ["M9", 760.216, 70.0],
  ["M9", 760.216, 90.0],
  ["M9", 760.216, 110.0],
  ["M9", 760.216, 130.0],
  ["M9", 781.816, 10.0],
  ["M9", 781.816, 30.0],
  ["M9", 781.816, 50.0],
  ["M9", 781.816, 70.0],
  ["M9", 781.816, 90.0],
  ["M9", 781.816, 110.0],
  ["M9", 781.816, 130.0],
  ["M9", 803.416, 10.0],
  ["M9", 803.416, 30.0],
  ["M9", 803.416, 50.0],
  ["M9", 803.416, 70.0],
  ["M9", 803.416, 90.0],
  ["M9", 803.416, 110.0],
  ["M9", 803.416, 130.0],
  ["M9", 825.016, 10.0],
  ["M9", 825.016, 30.0],
  ["M9", 825.016, 50.0],
  ["M9", 825.016, 70.0],
  ["M9", 825.016, 90.0],
  ["M9", 825.016, 110.0],
  ["M9", 825.016, 130.0],
  ["M9", 846.616, 10.0],
  ["M9", 846.616, 30.0],
  ["M9", 846.616, 50.0],
  ["M9", 846.616, 70.0],
  ["M9", 846.616, 90.0],
  ["M9", 846.616, 110.0],
  ["M9", 846.616, 130.0],
  ["M9", 868.216, 10.0],
  ["M9", 868.216, 30.0],
  ["M9", 868.216, 50.0],
  ["M9", 868.216, 70.0],
  ["M9", 868.216, 90.0],
  ["M9", 868.216, 110.0],
  ["M9", 868.216, 130.0],
  ["M9", 889.816, 10.0],
  ["M9", 889.816, 30.0],
  ["M9", 889.816, 50.0],
  ["M9", 889.816, 70.0],
  ["M9", 889.816, 90.0],
  ["M9", 889.816, 110.0],
  ["M9", 889.816, 130.0],
  ["M9", 911.416, 10.0],
  ["M9", 911.416, 30.0],
  ["M9", 911.416, 50.0],
  ["M9", 911.416, 70.0],
  ["M9", 911.416, 90.0],
  ["M9", 911.416, 110.0],
  ["M9", 911.416, 130.0],
  ["M9", 933.016, 10.0],
  ["M9", 933.016, 30.0],
  ["M9", 933.016, 50.0],
  ["M9", 933.016, 70.0],
  ["M9", 933.016, 90.0],
  ["M9", 933.016, 110.0],
  ["M9", 933.016, 130.0],
  ["M9", 954.616, 10.0],
  ["M9", 954.616, 30.0],
  ["M9", 954.616, 50.0],
  ["M9", 954.616, 70.0],
  ["M9", 954.616, 90.0],
  ["M9", 954.616, 110.0],
  ["M9", 954.616, 130.0],
  ["M9", 976.216, 10.0],
  ["M9", 976.216, 30.0],
  ["M9", 976.216, 50.0],
  ["M9", 976.216, 70.0],
  ["M9", 976.216, 90.0],
  ["M9", 976.216, 110.0],
  ["M9", 976.216, 130.0],
  ["M9", 997.816, 10.0],
  ["M9", 997.816, 30.0],
  ["M9", 997.816, 50.0],
  ["M9", 997.816, 70.0],
  ["M9", 997.816, 90.0],
  ["M9", 997.816, 110.0],
  ["M9", 997.816, 130.0],
  ["M9", 1019.416, 10.0],
  ["M9", 1019.416, 30.0],
  ["M9", 1019.416, 50.0],
  ["M9", 1019.416, 70.0],
  ["M9", 1019.416, 90.0],
  ["M9", 1019.416, 110.0],
  ["M9", 1019.416, 130.0],
  ["M9", 1041.016, 10.0],
  ["M9", 1041.016, 30.0],
  ["M9", 1041.016, 50.0],
  ["M9", 1041.016, 70.0],
  ["M9", 1041.016, 90.0],
  ["M9", 1041.016, 110.0],
  ["M9", 1041.016, 130.0],
  ["M9", 1062.616, 10.0],
  ["M9", 1062.616, 30.0],
  ["M9", 1062.616, 50.0],
  ["M9", 1062.616, 70.0],
  ["M9", 1062.616, 90.0],
  ["M9", 1062.616, 110.0],
  ["M9", 1062.616, 130.0],
  ["M9", 1084.216, 10.0],
  ["M9", 1084.216, 30.0],
  ["M9", 1084.216, 50.0],
  ["M9", 1084.216, 70.0],
  ["M9", 1084.216, 90.0],
  ["M9", 1084.216, 110.0],
  ["M9", 1084.216, 130.0],
  ["M9", 1105.816, 10.0],
  ["M9", 1105.816, 30.0],
  ["M9", 1105.816, 50.0],
  ["M9", 1105.816, 70.0],
  ["M9", 1105.816, 90.0],
  ["M9", 1105.816, 110.0],
  ["M9", 1105.816, 130.0],
  ["M9", 1127.416, 10.0],
  ["M9", 1127.416, 30.0],
  ["M9", 1127.416, 50.0],
  ["M9", 1127.416, 70.0],
  ["M9", 1127.416, 90.0],
  ["M9", 1127.416, 110.0],
  ["M9", 1127.416, 130.0],
  ["M9", 1149.016, 10.0],
  ["M9", 1149.016, 30.0],
  ["M9", 1149.016, 50.0],
  ["M9", 1149.016, 70.0],
  ["M9", 1149.016, 90.0],
  ["M9", 1149.016, 110.0],
  ["M9", 1149.016, 130.0],
]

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
