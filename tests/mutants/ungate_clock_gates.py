#!/usr/bin/env python3
# ============================================================================
# ungate_clock_gates.py : Clock gates as enables, for the one-clock formal
#                         model of a lane
# ============================================================================
#
# Usage: ungate_clock_gates.py IN.json OUT.json TOP
#
# Reads a flat Yosys JSON netlist (after proc, flatten and memory_map) and
# writes it back with each clock gate of the library's model
# (models/ICGx2_ASAP7_75t_L.sv: a latch open while the clock is low, and an
# AND of the clock and the latch) taken as the enable of the flip-flops on
# its gated clock: each such $dff becomes a $dffe on the free-running clock,
# enabled by the latch's data input (ENA or SE). For flip-flops on the
# rising edge this is the same behaviour, since the latch holds the value
# that its data input had before the edge. The gates themselves are left
# for opt_clean to remove once nothing reads them.
#
# Exits 1 when a latch is not open on a low clock, when a latch has no AND
# with its own clock after it, or when no flip-flop was moved.

import json
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: ungate_clock_gates.py IN.json OUT.json TOP", file=sys.stderr)
        return 2
    design = json.load(open(sys.argv[1]))
    cells = design["modules"][sys.argv[3]]["cells"]

    # Latch output bit -> (latch enable bit, latch data bit)
    latches = {}
    for name, cell in cells.items():
        if cell["type"] != "$dlatch":
            continue
        if int(cell["parameters"]["EN_POLARITY"], 2) != 0:
            print("latch %s is not open on a low clock" % name, file=sys.stderr)
            return 1
        latches[cell["connections"]["Q"][0]] = (cell["connections"]["EN"][0], cell["connections"]["D"][0])

    # Gated clock bit -> (clock bit, enable bit)
    gates = {}
    for cell in cells.values():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        a = cell["connections"]["A"][0]
        b = cell["connections"]["B"][0]
        for clock, latch_out in ((a, b), (b, a)):
            if latch_out in latches and latches[latch_out][0] == clock:
                gates[cell["connections"]["Y"][0]] = (clock, latches[latch_out][1])
    if len(gates) != len(latches):
        print("%d latches but %d clock gates" % (len(latches), len(gates)), file=sys.stderr)
        return 1

    moved = 0
    for cell in cells.values():
        if cell["type"] == "$dff" and cell["connections"]["CLK"][0] in gates:
            clock, enable = gates[cell["connections"]["CLK"][0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            moved += 1
    if moved == 0:
        print("no flip-flop on a gated clock", file=sys.stderr)
        return 1

    json.dump(design, open(sys.argv[2], "w"))
    print("%d clock gates, %d flip-flops moved to enables" % (len(gates), moved))
    return 0


if __name__ == "__main__":
    sys.exit(main())
