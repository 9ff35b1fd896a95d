# Instruction slice limits

kind = "block"
kit = "asap7"
cells = 48000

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
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.888

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline at RTL freeze: routed cell area at the planned utilization
[[goal]]
figure = "die_area_um2"
max = 29281.0
