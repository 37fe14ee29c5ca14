# ==============================================================================
# pnr_options.tcl : Options of the layout tool beyond OpenROAD's
# ==============================================================================

# Hold repair pads only the ends that miss the hold margin; without it the
# repair also pads ends that meet the margin narrowly
set hold_repair_options {-hold_missed_only}
