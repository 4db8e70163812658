# A level's port slacks from its final netlist and parasitics at one corner, as flow/view_slacks.tcl
# reads them: the netlist side of the views' calibration and of the view probe. It runs in a session
# of its own, since write_timing_model leaves the output loads changed.
source flow/view_session.tcl
source flow/slew_budget.tcl
source flow/view_slacks.tcl
write_port_slacks $level $data_slew_budget $clock_slew_budget $::env(VIEW_SLACKS)
