#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : Sign-off power of a layout split by part
# ============================================================================

"""Usage: power_breakdown.py REPORT_DIR DEF MACRO_MW

REPORT_DIR is a sign-off run's folder (report.json, power/instances.tsv),
DEF the layout that the run judged, MACRO_MW the specification's estimate
per SRAM. Prints the parts in mW and fails when they do not add up to the
run's power_mw figure.
"""

import json
import re
import sys

SRAM_MASTER = "fakeregfile_64x64"
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_CELL = re.compile(r"^hold\d+$")


def clock_drivers(def_path):
    """Instances that drive a net marked USE CLOCK in the DEF."""
    drivers = set()
    in_nets = False
    net_text = []
    with open(def_path) as channel:
        for line in channel:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            net_text.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(net_text)
                net_text = []
                if "+ USE CLOCK" not in text:
                    continue
                head = text.split("+ ROUTED")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if pin in ("Y", "GCLK"):
                        drivers.add(inst.replace("\\", ""))
    if not drivers:
        sys.exit(f"no clock net drivers in {def_path}")
    return drivers


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report_dir, def_path, macro_mw = sys.argv[1], sys.argv[2], float(sys.argv[3])
    report = json.load(open(f"{report_dir}/report.json"))
    total_mw = report["figures"]["power_mw"]
    clock_cells = clock_drivers(def_path)

    parts = {name: 0.0 for name in (
        "sram_clock_pins", "sram_estimate", "sram_leakage", "sram_outputs",
        "clock_tree", "registers", "hold_cells", "logic")}
    srams = 0
    with open(f"{report_dir}/power/instances.tsv") as channel:
        header = channel.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected columns in instances.tsv: {header}")
        for line in channel:
            instance, cell, internal, switching, leakage, total = line.split()
            instance = instance.replace("\\", "")
            internal, switching, leakage, total = (1e3 * float(value) for value in
                                                  (internal, switching, leakage, total))
            if cell == SRAM_MASTER:
                srams += 1
                parts["sram_clock_pins"] += internal
                parts["sram_outputs"] += switching
                parts["sram_leakage"] += leakage
            elif CLOCK_GATE.match(cell) or instance in clock_cells:
                parts["clock_tree"] += total
            elif REGISTER.match(cell):
                parts["registers"] += total
            elif HOLD_CELL.match(instance):
                parts["hold_cells"] += total
            else:
                parts["logic"] += total
    parts["sram_estimate"] = srams * macro_mw

    summed = sum(parts.values())
    for name, value in parts.items():
        print(f"{name:16s} {value:8.2f} mW")
    print(f"{'sum':16s} {summed:8.2f} mW")
    print(f"{'power_mw':16s} {total_mw:8.2f} mW  ({report['name']}, {srams} SRAMs)")
    if abs(summed - total_mw) > 0.05:
        sys.exit(f"parts add to {summed:.2f} mW, not the run's {total_mw:.2f} mW")


if __name__ == "__main__":
    main()
