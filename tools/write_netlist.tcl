# ==============================================================================
# write_netlist.tcl : Netlist of a layout database, for equivalence
# ==============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
