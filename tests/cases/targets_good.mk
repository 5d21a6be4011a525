# Partition settings within the targets
FLOW_SETTINGS_cdu_partition += SCAN_CHAINS=16 SCAN_MAX_LENGTH=500
FLOW_SETTINGS_cdu_partition += SIGNAL_LAYERS=Metal2-TopMetal1
