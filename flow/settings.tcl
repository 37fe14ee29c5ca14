# ============================================================================
# settings.tcl : Layout settings of helvellyn_isu, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

set design_top          helvellyn_isu
set platform_dir        $::env(PLATFORM_DIR)
set thread_count        8
set vt_flavors          {L SL}
set lib_corner_slow     SS
set lib_corner_fast     FF
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* *_ASAP7_75t_R}

# The constraints name an RVT buffer as the neighbours' driver
set driver_library      asap7sc7p5t_INVBUF_RVT

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline: twice as wide as tall, fixed at RTL freeze from 50% starting
# utilization (die 248.400 x 124.200 um)
set row_height          0.270
set site_width          0.054
set core_margin         1.080
set frozen_rows         452
set frozen_sites        4560

# Placement grid of macros: a common multiple of the row height and the
# M4 pitch in y (2.16 um) keeps the macro pins on the M4 tracks
set macro_grid_x        0.432
set macro_grid_y        2.160

# SRAM columns
set sram_master         fakeregfile_64x64
set south_band          8.640
set pin_channel         4.320
set column_halo         1.080
set row_min_width       14.0

# Sensor keep-out, between the clusters
set keepout_share       0.06
set keepout_south       5.0
set keepout_layers      {M1 M2 M3 M4}

# Late-change strips beside each lane's SRAM column
set strip_width         3.024
set strip_density       30

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers_vertical   {M3 M5}
set pin_layers_horizontal {M4}
set pin_min_tracks        2
set clock_pin_layer       M5
set clock_pin_clearance   1.0
set west_pin_share        0.45

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set m5_width            0.120
set m5_spacing          0.072
set m5_pitch            5.400
set m6_width            0.288
set m6_spacing          0.096
set m6_pitch            5.400
set m7_width            0.544
set m7_spacing          0.256
set m7_pitch            10.800
set m8_width            1.600
set m8_spacing          1.000
set m8_pitch            21.600
set m9_width            1.600
set m9_spacing          1.000
set m9_pitch            21.600
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count    16
set scan_lockup_master  DLLx1_ASAP7_75t_L

# Scan-enable tree: root, a column buffer per side, a buffer per half band,
# a segment buffer per eighth of the band's width, and leaves of at most 24
# loads (about 6 um of a band at the flops' spread) within 10 um of each other
set scan_enable_segments       8
set scan_enable_leaf_fanout    24
set scan_enable_leaf_span      10.0
set scan_enable_leaf_buffer    BUFx4_ASAP7_75t_L
set scan_enable_segment_buffer BUFx8_ASAP7_75t_L
set scan_enable_half_buffer    BUFx12f_ASAP7_75t_L
set scan_enable_column_buffer  BUFx12f_ASAP7_75t_L
set scan_enable_root_buffer    BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.60
set signal_layers       M2-M7
set clock_layers        M4-M7
set layer_adjustment    0.25
set setup_margin        0.0
set max_displacement    20
set port_buffer         BUFx4_ASAP7_75t_L

# Slew margin of repair before routing: in run 07, nets that the placement
# and global-route estimates held within the 0.32 ns limit read up to
# 0.40 ns on extracted parasitics, 25% over
set repair_slew_margin  25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the trunks run; the platform's
# default clock resistance is M1's
set clock_wire_layer      M5
set clock_trunk_layers    M5-M7
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_max_slew        60
set clock_max_skew        40
set clock_cluster_size    24
set clock_cluster_span    30
set clock_ndr             half
set sram_clock_pin_names  {rclk wclk}
set sram_clock_buffer     BUFx12f_ASAP7_75t_L

# The AXI tree's chain of delay buffers, and its longest length
set axi_chain_buffer      BUFx2_ASAP7_75t_L
set axi_chain_limit       16

# ----------------------------------------------------------------------------
# Repair after the clock tree
# ----------------------------------------------------------------------------

set post_tree_setup_margin 10
set post_tree_hold_margin  5
set hold_delay_cells       {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_setup_margin  5
set route_hold_margin   5
set route_bottom_layer  M2
set route_top_layer     M7
set route_time_limit    5400

# Slew margin of repair on extracted parasitics, for the difference between
# the flow's extraction and sign-off's
set route_slew_margin   10
set supply_pin_layer    M9

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

# Each threshold flavour's rows take fillers of their own
set filler_masters        {}
foreach flavor $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set physical_only_masters [concat $filler_masters $tap_master]
