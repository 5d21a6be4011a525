# Top settings, by stage

# Synthesis
SYNTH_SETTINGS_cdu_top :=

# Floorplan: four partitions 20.16 um apart and from the die edges, and the strip above
# The die is 498 rows high (1,882.44 um, 8.886e6 um2, 2.51:1), inside the
# outline goal of 9.02e6 um2: the strip keeps release 1.4's height over the
# lower partitions. With the stores side by side it overflowed under them
# (top-route-40 to top-route-59); with the stores 1,000 um apart it routes
# (top-route-66, runs/top-floorplan.rst).
FLOW_SETTINGS_cdu_top += DIE_WIDTH=4720.32 DIE_HEIGHT=1882.44 CORE_MARGIN=7.56
# Rows reach to one row height from the south edge, so that the channel under
# the partitions holds four rows for the hit inputs' port and hold buffers
# (top-route-24) and the pins keep a free row to leave by (top-route-26)
FLOW_SETTINGS_cdu_top += CORE_MARGIN_BOTTOM=3.78
FLOW_SETTINGS_cdu_top += PARTITION_MASTER=cdu_partition PARTITION_CHANNEL=20.16
# Release 2.0's pin positions, which release 2.1 kept, so that the block
# replaces release 2.1 in the chip with the same pins
FLOW_SETTINGS_cdu_top += PIN_FILE=flow/cdu_top_pins.tcl
# The seed and road port flops are fenced in 80 um deep at their pins
FLOW_SETTINGS_cdu_top += PORT_FENCE_DEPTH=80
# The stores stand 1,000 um apart with the strip's logic between them, so
# that the band under each carries only its own pins' wires (top-route-66)
FLOW_SETTINGS_cdu_top += STORE_MACRO=$(STORE_MACRO) STORE_GAP=1000 STORE_PIN_KEEPOUT=30
FLOW_SETTINGS_cdu_top += ROUTE_GCELL=7.2 PIN_EDGE_OFFSET=1.26
# The channel under the partitions gets rows for the hit port buffers, and so
# does the one between the partitions and the strip. The channels between
# partitions carry routing and supply straps only.
FLOW_SETTINGS_cdu_top += MACRO_HALO_X=10.08 MACRO_HALO_Y=1.0

# Power grid
FLOW_SETTINGS_cdu_top += PDN_TOP_LAYER=TopMetal1 PDN_PIN_LAYERS=TopMetal2 PDN_UPPER_LAYER=TopMetal2
# TopMetal1 pairs repeat 16 times over the partition pitch of 1,175.04 um, so
# that one VSS and VDD pair runs up each channel between partitions and joins
# the rails of the south channel to the strip's grid. Their via stacks down to
# the rails take horizontal tracks, which decided the last overflows under the
# stores at 4 um (top-route-13), so they are 3 um wide.
FLOW_SETTINGS_cdu_top += TOP_STRAP_WIDTH=3.0 TOP_STRAP_PITCH=73.44 TOP_STRAP_SPACING=4.0 TOP_STRAP_OFFSET=70.96
# The rows nearest the partitions' north and south edges lie within 3.28 um
# of the partitions, where the grid builder ends the strip's straps, so they
# reach the grid only in the channels between partitions. With only those,
# the top's drop at the workload read 1.19% on the northern VDD rail, 900 um
# from the last of them (signoff-15). A pair of 2 um straps therefore runs up
# each edge channel, which is 12.48 um wide, about 5 um from the partitions.
# The regular pairs stop at 63, since the 64th would have only its VSS strap
# inside the core, in the east channel, where the edge pair stands instead.
FLOW_SETTINGS_cdu_top += TOP_STRAP_SETS=63 EDGE_STRAP_WIDTH=2.0 EDGE_STRAPS='VSS 9.0 VDD 15.0 VSS 4705.38 VDD 4711.38'
# The first TopMetal2 strap lies over the partitions, not over the channel
# under them, whose hold buffers need every horizontal track (top-route-23)
FLOW_SETTINGS_cdu_top += UPPER_STRAP_WIDTH=6.0 UPPER_STRAP_PITCH=60.48 UPPER_STRAP_OFFSET=25.12
FLOW_SETTINGS_cdu_top += METAL5_WIDTH=2.0 METAL5_PITCH=30.24 METAL5_OFFSET=4.67
FLOW_SETTINGS_cdu_top += RAIL_VIA_COLUMNS=2

# Placement
# The strip is about a fifth full. Its descriptor table's read multiplexers
# crowded the horizontal tracks under the stores at 60% and 45% (top-route-4
# and top-route-7), so its logic is spread into the strip's wings.
FLOW_SETTINGS_cdu_top += PLACE_DENSITY=0.35
# Spare clusters in the strip, about 1% of the top's own cell area. A
# clearance of 25 um from every block keeps them out of the channels, whose
# rows hold the port and hold buffers.
FLOW_SETTINGS_cdu_top += SPARE_PITCH=240 SPARE_CLUSTER='sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_mux2_2 1 sg13g2_buf_4 1' SPARE_CLEARANCE=25
FLOW_SETTINGS_cdu_top += SCAN_FIRST_CHAIN=64 SCAN_CHAINS=8 SCAN_MAX_LENGTH=500 SCAN_BX_CHAIN=64
FLOW_SETTINGS_cdu_top += SIGNAL_LAYERS=Metal2-TopMetal2

# Clock tree and the repairs behind it
# The tree is built of drive 4 and up at a slew of 0.15 ns. Its drive-2
# stages drove routed loads of up to 0.12 pF at 0.39 ns slew, which the
# placement's estimate had not seen, and left the filer's gated branches
# 0.4 ns late: the flat spread read 0.847 ns (top-route-60) and 0.590 ns
# without them (top-route-61).
CTS_MAX_SKEW_cdu_top := 0.15
CTS_MAX_SLEW_cdu_top := 0.15
# clk_core's tree takes drive 4 and 8 only, with a buf_8 at the root of each
# branch. The builder had picked buf_16 for speed, not for the slew: 27 on
# the free-running branches and 153 at the roots of the gated ones
# (runs/power-recovery.rst). clk_bx keeps release 1.1's cells.
FLOW_SETTINGS_cdu_top += CTS_BUF_LIST='sg13g2_buf_4 sg13g2_buf_8' CTS_ROOT_BUF=sg13g2_buf_8 CTS_CLUSTER_SIZE=8
# clk_core's sink clusters span at most 500 um, the wire that a buf_8 drives
# with eight clock pins at the 0.15 ns slew aim (0.17 pF at the slow corner,
# about 1,000 um of clock wire, which a Steiner tree of eight sinks spends on a
# span of about 500 um). Unbounded, the builder read the release 1.3
# placement as a deep tree and joined far sinks in twos to fours: 16 levels
# and 180 free-running buffers, with the top's own cells at 9.844 mW
# (top-route-70). Bounded, it built 14 levels and 118 buffers (top-route-71,
# runs/top-clock-power.rst).
FLOW_SETTINGS_cdu_top += CTS_CLUSTER_DIAMETER=500
FLOW_SETTINGS_cdu_top += CTS_BX_BUF_LIST='sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16' CTS_BX_ROOT_BUF=sg13g2_buf_16
# The partitions' registers came out up to 0.22 ns earlier than the top's
# on average, which spread the core clock over 0.7 ns read flat (signoff-9):
# each partition's clock pin is delayed by buffers to the top registers' mean
# at the slow corner, where the skew limit binds (flow/clock_balance.tcl)
FLOW_SETTINGS_cdu_top += CLOCK_BALANCE_BLOCKS='u_part0 u_part1 u_part2 u_part3' CLOCK_BALANCE_PIN=clk_core CLOCK_BALANCE_CLOCK=clk_core
FLOW_SETTINGS_cdu_top += CLOCK_BALANCE_CORNER=slow CLOCK_BALANCE_CELL=sg13g2_buf_4
FLOW_SETTINGS_cdu_top += CLOCK_BALANCE_INNER='slow $(BUILD)/cdu_partition/cdu_partition_slow.clock fast $(BUILD)/cdu_partition/cdu_partition_fast.clock'
FLOW_SETTINGS_cdu_top += CLOCK_BALANCE_MAX=6 CLOCK_BALANCE_MIN_GAP=0.04
# Each pin took one buf_4 of about 0.2 ns, so the pins kept the spread that
# the tree gave them, and on top-route-71 they differed by 0.103 ns at the
# slow corner, over the specification's share of 0.10 ns. A pin's last buffer
# now takes the size that lands nearest the top's mean.
FLOW_SETTINGS_cdu_top += CLOCK_BALANCE_LAST_CELLS='sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16'
# On the global routes, the stores' read clocks move up their branches until
# they arrive no later than the mean of their data registers, which the tree
# had clocked 0.26 ns earlier through their clock gate once extracted
# (top-route-75, flow/macro_clock.tcl)
FLOW_SETTINGS_cdu_top += MACRO_CLOCK_ADVANCE='u_store_high.u_macro/B_CLK u_road.data_high* u_store_low.u_macro/B_CLK u_road.data_low*'
# The seed and road port flops are clocked at the top registers' mean: on
# the global routes, their leaf nets more than 0.08 ns early get a buffer
# in front of the port flops. The road output flops behind their clock gate
# were 0.11 ns early (top-route-77, flow/port_clock.tcl).
FLOW_SETTINGS_cdu_top += PORT_CLOCK_FLOPS='u_seed_port.offer_* u_seed_port.seed_ready* u_road_port.road_valid* u_road_port.road_first* u_road_port.road_data*'
FLOW_SETTINGS_cdu_top += PORT_CLOCK_CELLS='sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16' PORT_CLOCK_MIN_GAP=0.08
FLOW_SETTINGS_cdu_top += HOLD_MARGIN=0.03 MACRO_HOLD_MARGIN=0.10
# The input ports of the core clock get the hold margin that the flat timing
# check needs. Read flat, their budgets count from the mean arrival over
# every register, and the top's alone from its own registers' mean. With the
# two-port banks the partitions pulled the flat mean about 0.10 ns before the
# top's at the fast corner, so the ports took 0.15 ns (signoff-10). On the
# single-port top the flat mean comes 0.028 ns after the top's at the fast
# corner (1.293 against 1.265 ns, make flat-skew on top-route-80), so the
# flat check gains what the top alone sees, and the ports keep the ECO's
# 0.05 ns.
FLOW_SETTINGS_cdu_top += PORT_HOLD_PORTS='seed_* road_ready scan_in*' PORT_HOLD_MARGIN=0.05
# ECO margins from the correlation of our extraction with sign-off's on the
# same endpoints (runs/correlation.rst): with the kit's via resistances and
# the budgets counted from extracted arrivals, the largest difference was
# 0.008 ns in setup and 0.031 ns in hold. At 8.00 ns the ECO repairs setup
# to 0.20 ns: power recovery at global route leaves logic paths at its
# 0.30 ns margin there, and the filer's slot count paths and the seed inputs
# read 0.13 and 0.18 ns once extracted (top-route-76)
FLOW_SETTINGS_cdu_top += ECO_SETUP_MARGIN=0.20 ECO_HOLD_MARGIN=0.05
# The partition pins whose long wires inside make the views depend on the
# cell in front of them get a buf_4 each at the ECO, the same at every
# partition (runs/views-pin-buffers.rst)
FLOW_SETTINGS_cdu_top += PIN_BUFFER_BLOCKS='u_part0 u_part1 u_part2 u_part3' PIN_BUFFER_CELL=sg13g2_buf_4
FLOW_SETTINGS_cdu_top += PIN_BUFFER_PINS='scan_in[0] scan_in[1] scan_in[3]'
# At global route the cells of paths with more than 0.30 ns to spare are sized
# down and their buffers thinned, since the placement's repairs left logic and
# repair buffers at 3.3 mW, a third of the top's own power. The margin covers
# the global routes' optimism: the worst setup read 0.390 ns there and
# 0.188 ns once extracted (top-route-72), and the ECO mends what extraction
# still shows. Logic fell to 3.07 mW (top-route-73, runs/top-clock-power.rst).
FLOW_SETTINGS_cdu_top += POWER_RECOVERY_MARGIN=0.30
# Recovery leaves the seed and road port paths and the store read paths
# alone, whose budgets are fixed by the neighbours and the macro
# (flow/keep_paths.tcl)
FLOW_SETTINGS_cdu_top += KEEP_FROM_PORTS='seed_* road_ready' KEEP_TO_PORTS='seed_ready road_*'
FLOW_SETTINGS_cdu_top += KEEP_FROM_PINS='u_store_high.u_macro/B_DOUT* u_store_low.u_macro/B_DOUT*'

# Routing
# Clock nets stay below Metal5, so that they cannot enter the stores' area,
# where only Metal5 is free and they ran on it against its direction and
# shorted (top-route-35)
FLOW_SETTINGS_cdu_top += CLOCK_LAYERS=Metal2-Metal4
# The strip's cells are sparse, so the partition's derating for pin access
# would only take tracks from the long horizontal runs to the middle, and on
# Metal2 from the vertical runs, whose last single-track overflows it cleared
# at the lower strip (top-route-47). Over
# the stores TopMetal1 is the only vertical layer and keeps all its tracks.
# TopMetal2 keeps all its tracks too, since the keep-outs below already take
# those beside its straps (top-route-33).
FLOW_SETTINGS_cdu_top += ROUTE_ADJUSTMENTS='Metal2 0.15 Metal3 0.0 Metal4 0.05 Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0'
# TopMetal2 straps are 6 um wide, so wires beside them keep the kit's 5 um
FLOW_SETTINGS_cdu_top += STRAP_KEEPOUT='TopMetal2 5.0 3.0'
# The stores' own shapes leave Metal2 and Metal4 only partly usable over them
FLOW_SETTINGS_cdu_top += MACRO_KEEPOUT='$(STORE_MACRO) 1.0 Metal2 Metal4'
FLOW_SETTINGS_cdu_top += DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=30 GRT_SLACK_LIMIT=0.30
FLOW_SETTINGS_cdu_top += FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8'
