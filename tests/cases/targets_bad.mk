# Partition settings with the top's routing layers and over-long chains
FLOW_SETTINGS_cdu_partition += SCAN_CHAINS=16 SCAN_MAX_LENGTH=600
FLOW_SETTINGS_cdu_partition += SIGNAL_LAYERS=Metal2-TopMetal2
