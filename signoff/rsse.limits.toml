kind = "block"
kit = "asap7"
cells = 168000                  # twice the planned 84,000 placed cells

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
ir_drop_pct = 1.0               # block share of the 3% per rail; the pair grid has 2%

[routing]                       # M8 and M9 belong to the chip grid
top_layer = "M7"
top_supply_layer = "M7"

[power]                         # single-port 2 mW, two-port 1 mW
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x256 = 2.0, fakeregfile_128x64 = 1.0, fakeregfile_64x64 = 1.0 }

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
name = ["smp_*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["ring_in*", "ring_out*", "sync_in", "sync_out"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[goal]]                        # one symbol per cycle, from FIGURE symbols_per_cycle
figure = "bench_symbols_per_cycle"
min = 0.995

[[goal]]                        # outline fixed at RTL freeze: 311.04 x 194.40 um box (1.6:1), northeast quarter notched, 62% starting utilization of the L
figure = "die_area_um2"
min = 60465
max = 60467
