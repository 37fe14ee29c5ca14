# ==============================================================================
# shift.sdc : Scan shift mode constraints, in ps and fF
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clock ports carry the one tester clock at 100 MHz, so the two clocks
# keep their names and are timed together.
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

set_clock_uncertainty -setup 40 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axi_clk}]

# Integration requirement: the two clock ports rise at most 20 ps apart. That
# difference is added to the uncertainty of every path between the clocks.
set port_arrival_difference 20
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup [expr {40 + $port_arrival_difference}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold  [expr {8 + $port_arrival_difference}]  -from [get_clocks $launch] -to [get_clocks $capture]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The lane SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Drivers and loads of the tester and neighbouring units
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock ports, from the mean clock arrival
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

set core_inputs  [get_ports {disp_valid[*] disp_uop[*] res_valid[*] res_tag[*] res_data[*] wake_valid[*] wake_tag[*] flush scan_in[*]}]
set core_outputs [get_ports {cred_return[*] iss_valid[*] iss_uop[*] fwd_tag[*] fwd_data[*] fwd_mask[*] scan_out[*]}]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# The tester raises scan_en before a shift and lowers it after the last shift
# edge, ahead of the at-speed capture in functional mode. It is timed like
# the other inputs, through its buffer tree to the scan enable of every scan
# flop and the test enable of every clock gate.
set_input_delay  {*}$core -max 5000 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]

# ------------------------------------------------------------------------------
# AXI4-Lite ports, from the mean arrival of axi_clk
# ------------------------------------------------------------------------------

set axi [at_mean_arrival axi_clk]

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$axi -max 5000 $axi_inputs
set_input_delay  {*}$axi -min 0    $axi_inputs
set_output_delay {*}$axi -max 5000 $axi_outputs
set_output_delay {*}$axi -min 0    $axi_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and axi_rst_n are asynchronous and reach only the first stage of their
# own two-flop synchronizer. The bound keeps that wire within one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# The resets have no launching clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
