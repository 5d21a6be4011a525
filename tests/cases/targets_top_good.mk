# Top settings within the targets
FLOW_SETTINGS_cdu_top += SCAN_MAX_LENGTH=500 SIGNAL_LAYERS=Metal2-TopMetal2
