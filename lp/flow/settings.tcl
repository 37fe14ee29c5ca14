# ============================================================================
# settings.tcl : Layout settings of the revision beside release 1.0's
# ============================================================================

# Sourced after flow/setup.tcl by the revision's own stages; every setting
# not named here is release 1.0's.

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------

# Each SRAM port's gate stands at the legal site nearest its clock pin and
# drives that pin alone
set sram_gate_names       {rclk u_read_clock_gate wclk u_write_clock_gate}
set sram_gate_masters     {ICGx5_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_max_skew        40

# ----------------------------------------------------------------------------
# Scan chains, stitched again in clock-leaf order after the tree
# ----------------------------------------------------------------------------

set scan_length_spread    10
