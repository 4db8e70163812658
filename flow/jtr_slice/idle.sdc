set jtr_mode idle
source [file join [file dirname [info script]] constraints.sdc]
