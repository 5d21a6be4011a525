# Top settings, by stage

SYNTH_SETTINGS_cdu_top :=
FLOW_SETTINGS_cdu_top :=
