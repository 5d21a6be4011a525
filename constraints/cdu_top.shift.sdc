# Top, shift mode
set constraints_mode shift
source [file join [file dirname [info script]] cdu_top.sdc]
