include = "signoff/cdu_partition.limits.toml"
design = "build/eco/entry_reset/src/designs/cdu_partition.json"

# Release 2.1: the hit FIFO entries without reset, an ECO of release 2.0's
# routed partition that keeps every cell in place. The design file, RTL,
# bench and cases are the patched copy that make writes from eco/entry_reset/,
# and the synthesized netlist is that copy's.

[files]
synth = "build/eco/entry_reset/cdu_partition/synth/synth.v"
def = "build/eco/entry_reset/cdu_partition/final.def"
gds = "build/eco/entry_reset/cdu_partition/final.gds"

# The flow lays out with the kit's technology LEF, whose via rules the DEF
# names, and with the restricted cell LEF.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "build/flow/cells/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/flow/cells/sg13g2_stdcell_slow_1p08V_125C.lib"
[[corner]]
name = "typ_1p20V_25C"
lib = "build/flow/cells/sg13g2_stdcell_typ_1p20V_25C.lib"
[[corner]]
name = "fast_1p32V_m40C"
lib = "build/flow/cells/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/cdu_partition.func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/cdu_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
# The partition is tested where it stands in the top's testbench, whose
# store banks need their model.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets, derived from the top's in the integration notes
[[timing.port]]
name = ["hit_*"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["clu_*", "cfg_*"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 21.0]
output_ns = [0.0, 21.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Ports that the interface fixes wider than the partition uses
[[allow]]
what = "constant_output"
names = ["clu_data[30]", "clu_data[31]", "clu_last"]
reason = "bits 31:30 of a cluster word are 0 because the top writes the partition index there, and clu_last is 1 on every word"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "the widest partition register holds 11 bits and counters clear on a write of any value"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-scan flops replace the plain ones after the floorplan and are stitched after the first global placement; the RTL ties the scan outputs low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_bx_n"]
modes = ["func"]
reason = "asynchronous resets of the two domains, each released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bx_n"]
modes = ["shift"]
reason = "with test_mode at 1 the reset synchronizers are bypassed and the ports drive the flops directly; the tester holds them inactive while the chains shift"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_bx.held*"]
modes = ["func"]
reason = "the BX domain's released reset clears the hit FIFO's core side through a reset synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_hit_cdc.write_gray*"]
reason = "Gray write pointer of the hit FIFO, one bit changing per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_hit_cdc.request*", "u_hit_cdc.clear_answer*"]
reason = "the core side's clear request and the BX side's answer, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_hit_cdc.gen_entry*stored*"]
reason = "FIFO words, written before the write pointer that covers them moves, and read only through the synchronized pointer that enables the word register's clock gate"

# At 125 MHz a partition's share of the block's 57.3 mW (11.9 mW at 115 MHz)
[[goal]]
figure = "power_mw"
max = 11.6

# Release 2.0's routed partition. Cells keep their places, the clock network
# and the pins stay, and TopMetal1 with its vias keeps every shape.
[frozen]
start = "build/flow/cdu_partition/final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "the reset buffers that only the FIFO entries loaded are removed, so their places are empty; the list is the edit's own (edit.removed)"
except = [
  "fanout10895",
  "fanout10896",
  "fanout10897",
  "fanout10898",
  "fanout10899",
  "fanout10900",
  "fanout10901",
  "fanout10930",
  "fanout11005",
  "fanout11050",
  "fanout11313",
  "rebuffer5007",
  "rebuffer5009",
  "rebuffer5010",
  "rebuffer5013",
  "rebuffer5014",
  "rebuffer5016",
  "rebuffer5017",
  "rebuffer5018",
  "rebuffer5019",
  "rebuffer5020",
  "rebuffer5025",
  "rebuffer5030",
  "rebuffer5031",
  "rebuffer5032",
  "rebuffer5034",
  "rebuffer5037",
  "rebuffer5040",
  "rebuffer5041",
  "rebuffer5043",
  "rebuffer5046",
  "rebuffer5049",
  "rebuffer5052",
  "rebuffer5055",
  "rebuffer8962"
]

# The ECO's own targets: 29 tie-high cells added (232 entry resets at 8
# loads each), the 35 reset buffers left without a load removed, no cell
# moved or resized. Sign-off counts as rerouted every net whose wiring
# differs from the start: the 48 nets whose pins changed and were routed
# again (29 tie nets, 19 reset nets that lost a load) and the 35 output nets
# of the removed buffers, whose wiring went with them, 83 in all.
[[goal]]
figure = "cells_added"
min = 29
max = 29
[[goal]]
figure = "cells_removed"
min = 35
max = 35
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 83
