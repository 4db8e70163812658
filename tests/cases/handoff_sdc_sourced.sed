# The file goes back to the installed helper for its reference registers.
1i source /opt/signoff/sdc.tcl
