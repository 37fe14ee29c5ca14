# ============================================================================
# check_sram_clock_gates.tcl : Each SRAM clock pin on its own gate
# ============================================================================

source flow/settings.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] sram_clock_gates.tcl]

if {![file readable $::env(CHECK_DB)]} {
  error "No database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
check_sram_clock_gates [ord::get_db_block]
