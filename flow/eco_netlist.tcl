# ============================================================================
# eco_netlist.tcl : Frozen netlist with the late change joined to it
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

source $::env(ECO_PATCH)
source [file join [file dirname [info script]] eco_logic.tcl]

write_verilog $::env(ECO_NETLIST)
