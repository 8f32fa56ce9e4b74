source /opt/signoff/sdc.tcl
