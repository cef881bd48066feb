kind = "block"
kit = "asap7"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0               # chip grid share of the 3% per rail; the block has 1%

[routing]                       # M8 and M9 carry the chip grid only
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk*"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk*", "ring_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["*smp_*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["*dec_*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["ring_in*", "ring_out*", "sync_in", "sync_out"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
