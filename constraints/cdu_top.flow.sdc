# Top, layout flow
set constraints_mode flow
source [file join [file dirname [info script]] cdu_top.sdc]


# Transition limit of the layout flow
# The strip is sparse, and cells left at the library's transition limit
# drove its long nets at over 1 ns, which the repairs on the routed wires
# could no longer recover (top-route-62). The flow repairs to 0.75 ns.
set_max_transition 0.75 [current_design]
