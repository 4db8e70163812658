set jtr_mode func
source [file join [file dirname [info script]] constraints.sdc]
