# The file goes back to the sign-off tool's SDC procedures for its reference registers.
1i source /opt/signoff/sdc.tcl
