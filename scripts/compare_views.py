#!/usr/bin/env python3
# ============================================================================
# compare_views.py : Abstract size, pins and pin order against a release
# ============================================================================

"""Usage: compare_views.py RELEASED_LEF RELEASED_PINS NEW_LEF NEW_PINS

Passes when the new abstract has the released one's size and the same pins
with the same shapes, and the pin order files are equal. Obstructions may
differ.
"""

import re
import sys


def abstract(path):
    """Macro size and each pin's text, obstructions left out."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    if not pins:
        sys.exit(f"no PIN in {path}")
    return size.groups(), pins


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    released_lef, released_pins, new_lef, new_pins = sys.argv[1:]
    failures = 0

    released_size, released = abstract(released_lef)
    new_size, new = abstract(new_lef)
    ok = released_size == new_size
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} size {' x '.join(new_size)} um (released {' x '.join(released_size)})")

    missing = sorted(set(released) - set(new))
    extra = sorted(set(new) - set(released))
    changed = sorted(name for name in set(released) & set(new) if released[name] != new[name])
    ok = not (missing or extra or changed)
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} pins {len(new)} (released {len(released)}): "
          f"{len(missing)} missing, {len(extra)} added, {len(changed)} changed {changed[:3]}")

    released_order = [line for line in open(released_pins) if not line.startswith("#")]
    new_order = [line for line in open(new_pins) if not line.startswith("#")]
    if not released_order:
        sys.exit(f"no pins in {released_pins}")
    differing = [number for number, (a, b) in enumerate(zip(released_order, new_order), 1) if a != b]
    ok = len(released_order) == len(new_order) and not differing
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} pin_order {len(new_order)} lines (released {len(released_order)}), "
          f"{len(differing)} differ {differing[:3]}")

    if failures:
        sys.exit(f"{failures} of 3 view checks failed")


if __name__ == "__main__":
    main()
