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

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Each port's buffer drives the specification's 5 fF load or, at an input,
# the logic behind it, which a BUFx2 serves; release 1.0's BUFx4 took 85 um2
# more in the south and north bands
set port_buffer             BUFx2_ASAP7_75t_L

# The placer's target stays under the 60% ceiling, and partial blockages hold
# the regions that it overfills (lane logic beside the SRAMs, north west,
# north east and the south band with its port registers) near the target; the values come from the placement trials of
# record 17
set place_density           0.57
set lane_density_cap        95
set north_west_density_cap  99
set north_east_density_cap  98
set south_band_density_cap  98
