set jtr_mode views
source [file join [file dirname [info script]] constraints.sdc]
