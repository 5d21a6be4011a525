# Slack of every endpoint of a routed level at one corner, timed as the ECO
# times it: the flow's constraints and its own extraction, scaled for the corner

set ::clock_tree_built 1
source flow/views.tcl
read_design
read_spef $::env(SPEF)

# One line per endpoint and path group, then the worst slack of each side
set handle [open $::env(REPORT) w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [$end pin]
        puts $handle [join [list slack $side [$end check_role] [$pin is_top_level_port] \
            [format %.6f [sta::time_sta_ui [$end slack]]] [get_full_name $pin] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
    puts $handle [join [list worst $side [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
}
puts $handle end
close $handle
