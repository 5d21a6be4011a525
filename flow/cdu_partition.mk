# Partition settings, by stage

# Synthesis
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap* sg13g2_fill* sg13g2_ebufn* sg13g2_einvn*
SYNTH_SETTINGS_cdu_partition :=

# Floorplan
# Sized from the first synthesis (577,000 um2 of cells at LANES = 4), 20% growth
# for scan, tree and repair, and the banks, at 52% of the core
FLOW_SETTINGS_cdu_partition += DIE_WIDTH=1196.16 DIE_HEIGHT=1515.78 CORE_MARGIN=7.56
FLOW_SETTINGS_cdu_partition += HIST_MACRO=$(HIST_MACRO) BANK_CHANNEL=250 MACRO_HALO_X=10 MACRO_HALO_Y=10

# Power grid
FLOW_SETTINGS_cdu_partition += PDN_TOP_LAYER=TopMetal1 PDN_PIN_LAYERS=TopMetal1 PDN_UPPER_LAYER=none
FLOW_SETTINGS_cdu_partition += TOP_STRAP_WIDTH=4.0 TOP_STRAP_PITCH=75.6 TOP_STRAP_OFFSET=18.9
FLOW_SETTINGS_cdu_partition += METAL5_WIDTH=2.0 METAL5_PITCH=30.24 METAL5_OFFSET=4.67

# Placement
FLOW_SETTINGS_cdu_partition += PLACE_DENSITY=0.60
FLOW_SETTINGS_cdu_partition += SCAN_FIRST_CHAIN=0 SCAN_CHAINS=16 SCAN_MAX_LENGTH=500 SCAN_BX_CHAIN=0
FLOW_SETTINGS_cdu_partition += SIGNAL_LAYERS=Metal2-TopMetal1
