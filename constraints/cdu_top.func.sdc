# Top, func mode
set constraints_mode func
source [file join [file dirname [info script]] cdu_top.sdc]
