include = "signoff/cdu_partition.limits.toml"
design = "designs/cdu_partition.json"

[files]
synth = "build/flow/cdu_partition/synth/synth.v"
def = "build/flow/cdu_partition/final.def"
gds = "build/flow/cdu_partition/final.gds"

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
to = ["u_hit_cdc.u_reset_sync_bx_core.held*"]
modes = ["func"]
reason = "the BX domain's released reset clears the reset pin of the hit FIFO's core-side copy, a flop released at a core edge, whose output a second core flop outside the reset samples"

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

# Faults of release 2.1, each planted again in a copy, which the bench must catch
[[fault]]
name = "lane_wrap"
patch = "tests/faults/lane_wrap.patch"
fails = "bench:run/test=filter,period_ns=8.002"
