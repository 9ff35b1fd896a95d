# Zeolite-IMEM top limits

kind = "block"
kit = "asap7"
cells = 18000

# corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# drop per rail: 1% in a partition and 2% in the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.888

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets
[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "alu_ctl*"
modes = ["func"]
output_ns = [0.0, 0.315]

[[timing.port]]
name = "byp_in*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "byp_out*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 10.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["func", "scan_shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: 4 x NSLOT ALU operations a cycle, with no bubbles
[[goal]]
figure = "bench_alu_ops_per_cycle"
min = 160.0

[[goal]]
figure = "alu_issue_ratio"
value = "bench_alu_ops_per_cycle / bench_alu_slots"
min = 1.0

# outline at RTL freeze: routed cell area at the planned utilization
[[goal]]
figure = "die_area_um2"
max = 146000.0
