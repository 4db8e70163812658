set jtr_mode shift
source [file join [file dirname [info script]] constraints.sdc]
