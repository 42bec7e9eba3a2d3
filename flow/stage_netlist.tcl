source flow/load.tcl
load_step $::env(NETLIST_STEP)
write_verilog $::env(NETLIST_OUT)
