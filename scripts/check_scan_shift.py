#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : Shifted chain lengths against the stitched chain list
# ============================================================================

import re
import sys

CHAINS = 16
SPREAD_LIMIT = 0.10

chain_file, log_file = sys.argv[1], sys.argv[2]
failures = 0

listed = [0] * CHAINS
for line in open(chain_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "flop":
        listed[int(words[1])] += 1
    elif words[0] != "lockup":
        sys.exit(f"FAIL check_error unparsed chain line: {line.strip()}")

shifted = {}
finished = False
for line in open(log_file):
    match = re.match(r"CHAIN (\d+) LENGTH (\d+|none)", line)
    if match:
        shifted[int(match.group(1))] = match.group(2)
    if line.startswith("SCAN-SHIFT "):
        finished = True

if not finished:
    print("FAIL check_error the simulation did not finish")
    sys.exit(1)

for chain in range(CHAINS):
    length = shifted.get(chain)
    if length is None or length == "none":
        print(f"FAIL chain_{chain:<2} does not shift ({listed[chain]} flops listed)")
        failures += 1
    elif int(length) != listed[chain]:
        print(f"FAIL chain_{chain:<2} shifts through {length} flops, {listed[chain]} listed")
        failures += 1
    else:
        print(f"PASS chain_{chain:<2} {length} flops")

shortest, longest = min(listed), max(listed)
spread = (longest - shortest) / shortest if shortest else float("inf")
status = "PASS" if spread <= SPREAD_LIMIT else "FAIL"
failures += status == "FAIL"
print(f"{status} chain_spread {shortest} to {longest} flops: {100 * spread:.2f}% (limit {100 * SPREAD_LIMIT:.0f}%)")
print(f"scan shift check: {failures} failed")
sys.exit(1 if failures else 0)
