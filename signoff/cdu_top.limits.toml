# Parsnip-CDU top: limits from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                      # twice the planned 13,000 cells of the top's own logic

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail, since partition and top drops add

[routing]
top_layer = "TopMetal2"            # the top uses all seven layers

[timing]
max_delay_ns = 8.0                 # crossings and asynchronous inputs, one core period at most

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.00                   # 125 MHz speed grade
uncertainty_ns = [0.05, 0.26]
[[timing.clock]]
name = "clk_bx"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.75]
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]
[[timing.clock]]
name = "clk_bx"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.75]

# South: TDC hits on the bunch-crossing clock
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 10.0]

# West: seeds from the sector-logic neighbour
[[timing.port]]
name = ["seed_*"]
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

# East: roads to the link serializer
[[timing.port]]
name = ["road_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# Scan ports at the tester's 20 MHz
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_road_cycles_per_packet"   # FIGURE road_cycles_per_packet: sustained seeds, road_ready high
max = 8.0
[[goal]]
figure = "bench_road_latency_cycles"      # FIGURE road_latency_cycles: worst seed acceptance to first road beat
max = 8
[[goal]]
figure = "bench_hits_lost"                # FIGURE hits_lost: hits dropped at one hit per bunch crossing in every partition
max = 0
[[goal]]
figure = "die_area_um2"                   # four partitions of that outline in a row under the strip, 20 um channels, about 2.5:1
max = 9.02e6
