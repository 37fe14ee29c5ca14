# ==============================================================================
# func.sdc : Functional mode constraints, in ps and fF
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks come from the core's clock controller, with rising edges aligned,
# so they are timed together and every path between them is single-cycle at
# the core period.
create_clock -name clk     -period 1250 -waveform {0 625}  [get_ports clk]
create_clock -name axi_clk -period 2500 -waveform {0 1250} [get_ports axi_clk]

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
# Mode
# ------------------------------------------------------------------------------

# Functional capture: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads of the neighbouring units
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock interfaces, from the mean clock arrival
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]

# Dispatch from rename, north edge
set_input_delay  {*}$core -max 560 [get_ports {disp_valid[*] disp_uop[*]}]
set_input_delay  {*}$core -min 0   [get_ports {disp_valid[*] disp_uop[*]}]
set_output_delay {*}$core -max 560 [get_ports {cred_return[*]}]
set_output_delay {*}$core -min 0   [get_ports {cred_return[*]}]

# Issue, south edge
set_output_delay {*}$core -max 500 [get_ports {iss_valid[*] iss_uop[*]}]
set_output_delay {*}$core -min 0   [get_ports {iss_valid[*] iss_uop[*]}]

# Results and wake-up tags, south edge
set_input_delay  {*}$core -max 680 [get_ports {res_valid[*] res_tag[*] res_data[*] wake_valid[*] wake_tag[*]}]
set_input_delay  {*}$core -min 0   [get_ports {res_valid[*] res_tag[*] res_data[*] wake_valid[*] wake_tag[*]}]

# Forwarded operands, south edge
set_output_delay {*}$core -max 560 [get_ports {fwd_tag[*] fwd_data[*] fwd_mask[*]}]
set_output_delay {*}$core -min 0   [get_ports {fwd_tag[*] fwd_data[*] fwd_mask[*]}]

# ROB flush, west edge
set_input_delay  {*}$core -max 625 [get_ports flush]
set_input_delay  {*}$core -min 0   [get_ports flush]

# Scan ports carry no functional data; they get half the core period.
set_input_delay  {*}$core -max 625 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# AXI4-Lite interface, from the mean arrival of axi_clk
# ------------------------------------------------------------------------------

set axi [at_mean_arrival axi_clk]

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$axi -max 1250 $axi_inputs
set_input_delay  {*}$axi -min 0    $axi_inputs
set_output_delay {*}$axi -max 1250 $axi_outputs
set_output_delay {*}$axi -min 0    $axi_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and axi_rst_n are asynchronous and reach only the first stage of their
# own two-flop synchronizer. The bound keeps that wire within one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]

# The resets have no launching clock, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
