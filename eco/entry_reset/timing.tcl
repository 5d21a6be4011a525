# Timing of one mode at one corner on the extracted wires

set ::clock_tree_built 1
source flow/views.tcl
read_design
set role [lindex [split $view_corner _] 0]
set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $role]
set spef $::env(REPORT).spef
puts [exec python3 scripts/flow_spef_corner.py $::env(SPEF) $scale $spef]
read_spef $spef
file delete $spef

with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set handle [open $::env(REPORT) w]
puts $handle [format "%-5s %-16s setup worst %.3f tns %.3f  hold worst %.3f tns %.3f  electrical misses %d" \
    $::env(MODE) $view_corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [regexp -all {VIOLATED} $electrical]]
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
puts [exec head -1 $::env(REPORT)]
