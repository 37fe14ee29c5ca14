#!/usr/bin/env python3
# ============================================================================
# report_paths.py : Worst paths by class, with the skew each contains
# ============================================================================

"""Reads a timing report in the full_clock_expanded form and prints the ten
worst paths with their class, slack and clock skew, then the worst path into
each class of endpoint (the sections that report_paths.tcl heads CLASS). The skew is the capture register's clock latency less the launch
register's; a path from or to a port has none."""

import re
import sys

CLASSES = [
    ("SRAM", lambda start, end: "_sram" in start or "_sram" in end),
    ("result into the queue", lambda start, end: end.startswith("g_queue")),
    ("ports", lambda start, end: is_port(start) or is_port(end)),
    ("steering", lambda start, end: start.startswith(("u_steer", "u_dispatch")) or end.startswith(("u_steer", "u_dispatch"))),
    ("cross-cluster buses", lambda start, end: cluster(start) is not None and cluster(end) is not None
                                                and cluster(start) != cluster(end)),
    ("wake and select loop", lambda start, end: cluster(end) is not None),
]


SECTIONS = {
    "loop": "wake and select loop",
    "sram": "SRAM pins",
    "cross": "cross-cluster buses",
    "queue": "result into the queue",
    "inputs": "input ports",
    "outputs": "output ports",
}


def is_port(name):
    return "." not in name and "$" not in name


def cluster(name):
    match = re.match(r"g_(?:cluster|queue)\\?\[(\d)\\?\]", name)
    return match.group(1) if match else None


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not slack:
            raise SystemExit("report_paths: a path without slack from %s" % start)
        edges = [float(value) for value in re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)",
                                                       block, re.M)]
        clock_pins = [float(value) for value in re.findall(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+\S+/(?:CLK|rclk|wclk)\s",
                                                            block, re.M)]
        skew = None
        if len(edges) == 2 and len(clock_pins) >= 2 and not is_port(start) and not is_port(end):
            skew = (clock_pins[-1] - edges[1]) - (clock_pins[0] - edges[0])
        yield float(slack.group(1)), start, end, skew


def main(report_path, title):
    found = sorted(set(paths(open(report_path).read().split("CLASS ")[0])), key=lambda path: (path[0], path[1], path[2]))
    if not found:
        raise SystemExit("report_paths: no path in %s" % report_path)
    print(title)
    print()
    print("%8s  %8s  %-22s  %s" % ("slack", "skew", "class", "startpoint -> endpoint"))
    for slack, start, end, skew in found[:10]:
        print("%8.1f  %8s  %-22s  %s -> %s" % (slack, "-" if skew is None else "%.1f" % skew,
                                             classify(start, end), start, end))
    print()
    print("Worst path into each class of endpoint, or from and to the ports:")
    text = open(report_path).read()
    for section in text.split("CLASS ")[1:]:
        name = SECTIONS[section.split()[0]]
        worst = sorted(paths(section))
        if not worst:
            raise SystemExit("report_paths: no path in class %s" % name)
        slack, start, end, skew = worst[0]
        print("%8.1f  %8s  %-22s  %s -> %s" % (slack, "-" if skew is None else "%.1f" % skew, name, start, end))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: report_paths.py REPORT TITLE")
    main(*sys.argv[1:])
