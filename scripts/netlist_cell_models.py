#!/usr/bin/env python3
# ============================================================================
# netlist_cell_models.py : Models of netlist cells that Liberty cannot give
# ============================================================================

# The Liberty-derived cell models leave out clock gates and cells without a
# function. Each ICG master of the netlist gets a latch-and-gate model, and
# each tap, fill or decap master an empty module.

import re
import sys

netlist = open(sys.argv[1]).read()
masters = sorted(set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", netlist, re.M)))
gates = [m for m in masters if m.startswith("ICG")]
physical = [m for m in masters if re.match(r"(TAPCELL|FILLER|DECAP)", m)]
if not gates:
    sys.exit("no clock gates in " + sys.argv[1])

for master in gates:
    print(f"""module {master} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
""")

for master in physical:
    print(f"module {master};\nendmodule\n")
