#!/usr/bin/env python3
# ============================================================================
# check_eco_frozen.py : Frozen cells and macros kept by the late change
# ============================================================================

"""Compares the components of the frozen block's DEF with the changed
block's. A standard cell is unmoved when a cell of the same name stands at
the same place in the same orientation; fill cells are counted apart. Fails
when fewer than the given share of the frozen standard cells are unmoved, or
when any macro has moved, changed or gone."""

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def components(path):
    """Name -> (master, x, y, orientation) of every placed component."""
    found = {}
    with open(path) as text:
        inside = False
        entry = ""
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(entry)
            entry = ""
            if not match:
                raise SystemExit("check_eco_frozen: unread component line in %s" % path)
            name, master, status, x, y, orientation = match.groups()
            if status is None:
                raise SystemExit("check_eco_frozen: component %s in %s is not placed" % (name, path))
            found[name] = (master, int(x), int(y), orientation)
    if not found:
        raise SystemExit("check_eco_frozen: no components in %s" % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("changed")
    parser.add_argument("--macro", action="append", default=[], help="master name of a macro")
    parser.add_argument("--fill", action="append", default=[], help="master name prefix of fill")
    parser.add_argument("--min-share", type=float, default=97.0)
    parser.add_argument("--marks", help="file to write the added cells' places to, in microns")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units per micron")
    arguments = parser.parse_args()

    frozen = components(arguments.frozen)
    changed = components(arguments.changed)

    def is_fill(master):
        return any(master.startswith(prefix) for prefix in arguments.fill)

    cells = moved = removed = resized = 0
    fill_frozen = fill_kept = 0
    macros = macros_kept = 0
    for name, (master, x, y, orientation) in frozen.items():
        now = changed.get(name)
        if master in arguments.macro:
            macros += 1
            if now == (master, x, y, orientation):
                macros_kept += 1
            else:
                print("INFO macro %s: %s, now %s" % (name, (master, x, y, orientation), now))
            continue
        if is_fill(master):
            fill_frozen += 1
            if now == (master, x, y, orientation):
                fill_kept += 1
            continue
        cells += 1
        if now is None:
            removed += 1
        elif now[1:] != (x, y, orientation):
            moved += 1
        elif now[0] != master:
            resized += 1
    added_cells = [entry for name, entry in changed.items() if name not in frozen and not is_fill(entry[0])]
    added = len(added_cells)
    if arguments.marks:
        with open(arguments.marks, "w") as marks:
            for master, x, y, orientation in added_cells:
                marks.write("%.3f %.3f\n" % (x / arguments.units, y / arguments.units))

    unmoved = cells - moved - removed
    share = 100.0 * unmoved / cells
    failures = 0
    passed = share >= arguments.min_share
    failures += not passed
    print("%s unmoved_share                %.2f%% of %d frozen standard cells (at least %.0f%%): %d moved, %d removed, "
          "%d resized in place, %d added" % ("PASS" if passed else "FAIL", share, cells, arguments.min_share,
                                            moved, removed, resized, added))
    passed = macros > 0 and macros_kept == macros
    failures += not passed
    print("%s macros_kept                  %d of %d macros at the same place and orientation"
          % ("PASS" if passed else "FAIL", macros_kept, macros))
    print("INFO fill                         %d of %d frozen fill cells kept" % (fill_kept, fill_frozen))
    print("eco frozen check: %d passed, %d failed" % (2 - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
