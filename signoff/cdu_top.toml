include = "signoff/cdu_top.limits.toml"
design = "designs/cdu_top.json"

[files]
synth = "build/flow/cdu_top/synth/synth.v"
def = "build/flow/cdu_top/final.def"
gds = "build/flow/cdu_top/final.gds"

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
sdc = ["constraints/cdu_top.func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/cdu_top.shift.sdc"]

# Port budgets in the other mode than the specification's, which the
# integration notes derive
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["hit_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["seed_*"]
modes = ["shift"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name = ["road_*"]
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[[macro]]
name = "cdu_partition"
lef = "build/flow/cdu_partition/cdu_partition.lef"
gds = "build/flow/cdu_partition/final.gds"
lib = { slow = "build/flow/cdu_partition/cdu_partition_slow.lib", typical = "build/flow/cdu_partition/cdu_partition_typ.lib", fast = "build/flow/cdu_partition/cdu_partition_fast.lib" }

# Scan chain 64 is kept for clk_bx flops, of which the top has none
[[allow]]
what = "unread_input"
names = ["scan_in[64]"]
reason = "the top has no clk_bx flop, so chain 64, which holds them, is empty"

[[allow]]
what = "constant_output"
names = ["scan_out[64]"]
reason = "the top has no clk_bx flop, so chain 64, which holds them, is empty and its output is tied low"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-scan flops replace the plain ones after the floorplan and are stitched after the first global placement; the RTL ties the scan outputs low"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bx_n"]
to = ["u_part*"]
modes = ["func"]
reason = "each partition takes both raw resets and releases them through its own reset synchronizers, which the partition's sign-off run checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the top's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bx_n"]
modes = ["shift"]
reason = "with test_mode at 1 the reset synchronizers are bypassed and the ports drive the flops directly; the tester holds them inactive while the chains shift"

# At 125 MHz the block keeps 57.3 mW, split as four partitions at 11.6 mW
# and the top's own cells and store macros at 10.8 mW
[[goal]]
figure = "power_mw"
max = 57.3

# Faults of release 2.1, each planted again in a copy, which the bench must catch
[[fault]]
name = "road_hold"
patch = "tests/faults/road_hold.patch"
fails = "bench:run/test=filing,period_ns=8.002"
