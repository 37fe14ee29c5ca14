# ==============================================================================
# helvellyn_isu_lp.toml : Sign-off configuration of the low-power revision
# ==============================================================================

include = ["signoff/helvellyn_isu_lp.limits.toml"]
name = "helvellyn_isu_lp"
related_clocks = [["clk", "axi_clk"]]
patience = 3

# The late change's RTL with the SRAM clocks gated by access, in the copy
# that make lp-src writes under build/lp/src; the late change's bench
design = "lp/design.json"

[files]
synth = "build/lp/synth/helvellyn_isu.v"
def = "build/lp_pnr/final.def"
gds = "build/lp_pnr/final.gds"

# A drop-in for release 1.0: the late change's outline, pins and pin order
[frozen]
start = "build/eco_pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision replaces release 1.0 in the core's floorplan, with the same outline, pins and pin order"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# The specification budgets the scan ports in shift only. In func they still
# reach the scan inputs of the flops, so they get half the core period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

# ------------------------------------------------------------------------------
# Lane SRAMs
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own clock domain"

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and again in clock-leaf order after the tree"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "AXI4-Lite keeps its 32-bit data and byte-address width; the registers are word aligned and LANE_EN uses the low byte only"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "the responses are OKAY (2'b00) or SLVERR (2'b10), so bit 0 is always 0, and no register of the map drives these read-data bits; synthesis of the revision drops their constant registers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's registers to the other's, transparent while the clock is low"

# ------------------------------------------------------------------------------
# Faults the bench must catch
# ------------------------------------------------------------------------------

# The pass bound taken out of the revision's copy: younger heads pass a
# waiting head without end and the bench's starvation case and the model's
# pass check fail
[[fault]]
patch = "tests/faults/pass_bound_removed.patch"
build = "make lp-src"
fails = "bench"

# ------------------------------------------------------------------------------
# Hand-off views, committed, against those that make lp-views has just built
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/lp/helvellyn_isu.lef"
built = "build/lp_views/helvellyn_isu.lef"

[[rebuilt]]
committed = "views/lp/helvellyn_isu_*.lib"
built = "build/lp_views/helvellyn_isu_*.lib"

[[rebuilt]]
committed = "views/lp/helvellyn_isu.pins"
built = "build/lp_views/helvellyn_isu.pins"
