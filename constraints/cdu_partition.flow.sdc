# Partition, layout flow
set constraints_mode flow
source [file join [file dirname [info script]] cdu_partition.sdc]
