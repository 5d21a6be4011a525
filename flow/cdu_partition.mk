# Partition settings, by stage

# Synthesis
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn*
SYNTH_SETTINGS_cdu_partition :=

# Floorplan
# Sized for 52% at final: release 1.4's 720,295 um2 of cells and the four
# single-port banks' 112,508 um2 on a core of about 1.60e6 um2. The height is
# 374 rows, 2.52 um over a multiple of the router's 7.2 um cells, so that the
# top can set both pin edges just outside a row of them.
FLOW_SETTINGS_cdu_partition += DIE_WIDTH=1154.88 DIE_HEIGHT=1413.72 CORE_MARGIN=7.56
# The bank rows stand 438.48 um apart, so that the arrival stage keeps about
# 210,000 um2 facing the banks' pins, as with the two-port banks' 840 um of
# pin edge and 250 um channel. The side halos are 20 um, three of the
# router's cells, since vertical wires from above a bank turn down past its
# corner in that column, and 15 um left one edge a track short.
FLOW_SETTINGS_cdu_partition += HIST_MACRO=$(HIST_MACRO) BANK_CHANNEL=438.48 MACRO_HALO_X=20 MACRO_HALO_Y=10 PIN_MIN_DISTANCE=8

# Power grid
FLOW_SETTINGS_cdu_partition += PDN_TOP_LAYER=TopMetal1 PDN_PIN_LAYERS=TopMetal1 PDN_UPPER_LAYER=none
FLOW_SETTINGS_cdu_partition += TOP_STRAP_WIDTH=4.0 TOP_STRAP_PITCH=75.6 TOP_STRAP_OFFSET=18.9
FLOW_SETTINGS_cdu_partition += METAL5_WIDTH=2.0 METAL5_PITCH=30.24 METAL5_OFFSET=4.67
FLOW_SETTINGS_cdu_partition += RAIL_VIA_COLUMNS=2

# Placement
FLOW_SETTINGS_cdu_partition += PLACE_DENSITY=0.60
# Spare clusters for metal-only ECOs, about 1% of the cell area. At a
# 160 um pitch no cell is more than 115 um from a cluster.
FLOW_SETTINGS_cdu_partition += SPARE_PITCH=160 SPARE_CLUSTER='sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_mux2_2 1 sg13g2_buf_4 1'
FLOW_SETTINGS_cdu_partition += SCAN_FIRST_CHAIN=0 SCAN_CHAINS=16 SCAN_MAX_LENGTH=500 SCAN_BX_CHAIN=0
FLOW_SETTINGS_cdu_partition += SIGNAL_LAYERS=Metal2-TopMetal1

# Clock tree and the repairs behind it
CTS_MAX_SKEW_cdu_partition := 0.20
CTS_MAX_SLEW_cdu_partition := 0.20
FLOW_SETTINGS_cdu_partition += CTS_BUF_LIST='sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16' CTS_ROOT_BUF=sg13g2_buf_16 CTS_CLUSTER_SIZE=8
FLOW_SETTINGS_cdu_partition += HOLD_MARGIN=0.03 MACRO_HOLD_MARGIN=0.10
# ECO margins from the correlation with sign-off (runs/correlation.rst)
FLOW_SETTINGS_cdu_partition += ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05
# The routed partition of the crossing fix read +0.005 ns of fast-corner hold
# at an SRAM data pin (u_bank_3 A_DIN[6]) in our extraction and -0.003 ns at
# sign-off, so the ECO also runs where hold is positive but under 0.02 ns.
FLOW_SETTINGS_cdu_partition += ECO_HOLD_TRIGGER=0.02

# Routing
FLOW_SETTINGS_cdu_partition += CLOCK_LAYERS=Metal2-Metal5
# Metal2 keeps 40% of its tracks: at 35% one edge beside the west bank column
# stayed over capacity (partition-route-1). Metal4 keeps 88%, since with
# clk_bx at the south edge one vertical edge in the lanes stayed one track
# over at 85% (top-route-42).
FLOW_SETTINGS_cdu_partition += ROUTE_ADJUSTMENTS='Metal2 0.60 Metal3 0.5 Metal4 0.12 Metal5 0.15 TopMetal1 0.15'
FLOW_SETTINGS_cdu_partition += DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=30 GRT_SLACK_LIMIT=0.30
FLOW_SETTINGS_cdu_partition += FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8'
