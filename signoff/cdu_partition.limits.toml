# Parsnip-CDU partition: limits from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the planned 17,000 cells of one partition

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
top_layer = "TopMetal1"            # partitions route on Metal1 to Metal5 and TopMetal1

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

[[goal]]
figure = "bench_hits_lost"         # FIGURE hits_lost: hits dropped at one hit per bunch crossing in every partition
max = 0
[[goal]]
figure = "die_area_um2"                   # the outline that 52% utilization gives with single-port banks: 720,295 um2 of cells and 112,508 um2 of banks, with its margin
max = 1.66e6
