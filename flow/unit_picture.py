# ============================================================================
# unit_picture.py : Placement picture of a routed DEF, cells coloured by unit
# ============================================================================

# Run by $PYTHON_EXE with the DEF, the LEF files of its cells and the
# picture to write; --marks names a file of points in microns (x y a line,
# the lower-left corners that check_eco_frozen.py --marks writes for a
# change's new cells), whose cells are drawn with a black frame. It prints,
# and writes to --table, the cells and area of each unit.
#
# The netlist is flat, but its registers and instantiated cells keep the
# RTL's hierarchy in their names (g_cluster[0].u_cluster.g_lane[2].u_lane...),
# which gives their unit. The logic that synthesis and timing repair made
# (_012345_, remap123) has no unit in its name; it takes the unit that most
# of its neighbours have, over nets of at most NEIGHBOUR_FANOUT pins and
# through pins other than clock and scan pins, spreading out from the named
# cells one step at a time. Cells that the layout stages add are known by the
# names their scripts give them: clock tree buffers, the scan-enable tree and
# lock-up latches, port buffers and repair buffers; clock gates by their
# master. Fill and tap cells (by their LEF class) are not drawn; the SRAMs
# (class BLOCK) are drawn as named outlines, and the keep-out as the
# placement blockage that also blocks routing layers.

import argparse
import collections
import re
import sys

import def_reader
from picture_view import Picture, draw_floorplan, interpolate

NEIGHBOUR_FANOUT = 24
IGNORED_PINS = {"CLK", "GCLK", "SE", "SI"}

# Anonymous logic: synthesis's numbered cells and timing repair's remapped gates
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")

# Cells that the layout stages add, by the names that their scripts give
# (cts.tcl, scan_enable.tcl, scan_stitch.tcl, global_place.tcl) or that the
# timing and design repair gives
FLOW_CELLS = [
    ("clock_tree", re.compile(r"^(clkbuf_|sram_clock_(trunk|leaf)_\d+$|axi_clk_delay)")),
    ("scan", re.compile(r"^scan_(enable|lockup)_")),
    ("port_buffers", re.compile(r"^port_buffer_")),
    ("repair", re.compile(r"^(hold|rebuffer|load_slew|wire|split|max_length|max_cap)\d+$")),
]
CLOCK_GATE_MASTER = re.compile(r"^ICG")

# Units by the hierarchy in a name; lanes and cluster-level logic are found
# per cluster from the names themselves
LANE = re.compile(r"^g_cluster\[(\d+)\]\.u_cluster\.g_lane\[(\d+)\]\.")
CLUSTER = re.compile(r"^g_cluster\[(\d+)\]\.u_cluster\.")
QUEUE = re.compile(r"^g_queue\[(\d+)\]\.u_xq\.")
NAMED_UNITS = [
    ("steer_table", re.compile(r"^u_steer\.u_table\.")),
    ("steer", re.compile(r"^u_steer\.")),
    ("dispatch", re.compile(r"^u_dispatch\.")),
    ("inflight", re.compile(r"^u_inflight\.")),
    ("control", re.compile(r"^(u_axil|u_flush|u_core_reset_sync|u_axi_reset_sync)\.")),
]

# Colours: a hue per cluster with a shade per lane, light to dark, and the
# cluster's scoreboard in a neighbouring hue; the other units in colours of
# their own; the flow's cells in black, magenta, cyan and greys
CLUSTER_COLOURS = [
    ([0xa6cee3, 0x5b9bd5, 0x2f4fc0, 0x0b1f5c], 0x20c0c0),
    ([0xb2df8a, 0x5fbf50, 0x2a8a3a, 0x0b4a1e], 0xa8d400),
]
QUEUE_COLOURS = [0xffe135, 0xc8a050]
COLOURS = {
    "dispatch": 0xff8c00,
    "steer": 0xe31a1c,
    "steer_table": 0xf4a0a0,
    "inflight": 0x8c510a,
    "control": 0x9e4fb0,
    "clock_gates": 0xff00ff,
    "clock_tree": 0x000000,
    "scan": 0x00d8ff,
    "port_buffers": 0x8a8a8a,
    "repair": 0xcfcfcf,
    "other": 0xffff00,
}


def unit_of_name(name):
    match = LANE.match(name)
    if match:
        return f"lane {match.group(1)} {match.group(2)}"
    match = CLUSTER.match(name)
    if match:
        return f"cluster {match.group(1)}"
    match = QUEUE.match(name)
    if match:
        return f"queue {match.group(1)}"
    for unit, pattern in NAMED_UNITS:
        if pattern.match(name):
            return unit
    return None


def unit_label(unit):
    words = unit.split()
    if words[0] == "lane":
        return f"cluster {words[1]} lane {words[2]} (g_cluster[{words[1]}]...g_lane[{words[2]}])"
    if words[0] == "cluster":
        return f"cluster {words[1]} scoreboard, wake-up, tag bus"
    if words[0] == "queue":
        return f"queue from cluster {words[1]} (g_queue[{words[1]}].u_xq)"
    return {
        "dispatch": "dispatch (u_dispatch)",
        "steer": "steering (u_steer)",
        "steer_table": "steering table (u_steer.u_table)",
        "inflight": "tags in flight (u_inflight)",
        "control": "AXI4-Lite, flush, reset sync",
        "clock_gates": "clock gates (ICG cells)",
        "clock_tree": "clock tree buffers",
        "scan": "scan-enable tree, lock-up latches",
        "port_buffers": "port buffers",
        "repair": "repair buffers",
        "other": "other (no unit found)",
    }[unit]


def unit_names(unit):
    """The names that make a unit, for the table."""
    words = unit.split()
    if words[0] == "lane":
        return f"g_cluster[{words[1]}].u_cluster.g_lane[{words[2]}].*"
    if words[0] == "cluster":
        return f"g_cluster[{words[1]}].u_cluster.* but g_lane[*] (u_scoreboard, wake and tag registers)"
    if words[0] == "queue":
        return f"g_queue[{words[1]}].u_xq.*"
    return {
        "dispatch": "u_dispatch.*",
        "steer": "u_steer.* but u_steer.u_table.*",
        "steer_table": "u_steer.u_table.*",
        "inflight": "u_inflight.*",
        "control": "u_axil.*, u_flush.*, u_core_reset_sync.*, u_axi_reset_sync.*",
        "clock_gates": "master ICG*: instantiated (*.u_icg) and inferred (clockgate$*)",
        "clock_tree": "clkbuf_*, sram_clock_trunk_*, sram_clock_leaf_*, axi_clk_delay*",
        "scan": "scan_enable_*, scan_lockup_*",
        "port_buffers": "port_buffer_*",
        "repair": "hold*, rebuffer*, load_slew*, wire*",
        "other": "none of these",
    }[unit]


def unit_colour(unit, lanes_per_cluster):
    words = unit.split()
    if words[0] == "lane":
        cluster, lane = int(words[1]), int(words[2])
        lanes, _ = CLUSTER_COLOURS[cluster % len(CLUSTER_COLOURS)]
        count = lanes_per_cluster[cluster]
        stops = [(i / (len(lanes) - 1), colour) for i, colour in enumerate(lanes)]
        return interpolate(stops, lane / max(count - 1, 1))
    if words[0] == "cluster":
        return CLUSTER_COLOURS[int(words[1]) % len(CLUSTER_COLOURS)][1]
    if words[0] == "queue":
        return QUEUE_COLOURS[int(words[1]) % len(QUEUE_COLOURS)]
    return COLOURS[unit]


def unit_order(unit):
    """Legend order: lanes and cluster logic by cluster, the shared units,
    then the flow's cells."""
    words = unit.split()
    fixed = ["dispatch", "steer", "steer_table", "inflight", "control", "clock_gates", "clock_tree", "scan",
             "port_buffers", "repair", "other"]
    if words[0] == "lane":
        return (0, int(words[1]), int(words[2]))
    if words[0] == "cluster":
        return (0, int(words[1]), 99)
    if words[0] == "queue":
        return (2, int(words[1]), 0)
    return (1 if fixed.index(unit) < 5 else 3, fixed.index(unit), 0)


def spread_units(layout, unit, found, relay, spread, fanout, ignored_pins):
    """Spread the units of the cells in spread to the cells without one, one
    step of neighbours at a time, by majority (the first name on a tie);
    returns the number of steps."""
    neighbours = collections.defaultdict(list)
    for net in layout.nets:
        if fanout is not None and len(net.pins) > fanout:
            continue
        members = [instance for instance, pin in net.pins if instance in unit and pin not in ignored_pins]
        if len(members) < 2:
            continue
        for member in members:
            if member not in spread and (found[member] == "neighbours" or member in relay):
                neighbours[member].extend(other for other in members if other != member)
    open_cells = list(neighbours)
    steps = 0
    while open_cells:
        taken = {}
        for name in open_cells:
            votes = collections.Counter(spread[other] for other in neighbours[name] if other in spread)
            if votes:
                best = max(votes.values())
                taken[name] = min(candidate for candidate, count in votes.items() if count == best)
        if not taken:
            break
        steps += 1
        spread.update(taken)
        open_cells = [name for name in open_cells if name not in spread]
    return steps


def classify(layout, masters):
    """Unit of each drawn cell, and how it was found: by name, by its
    neighbours, or as a cell of the flow."""
    unit = {}
    found = {}
    drawn = []
    for component in layout.components:
        master = masters[component.master]
        name = component.name
        if master.is_block():
            # An SRAM is drawn as an outline, but passes its unit on
            unit[name], found[name] = unit_of_name(name) or "other", "block"
            continue
        if master.is_fill() or master.is_tap():
            continue
        drawn.append(component)
        if CLOCK_GATE_MASTER.match(component.master):
            unit[name], found[name] = "clock_gates", "flow"
            continue
        flow_cell = next((kind for kind, pattern in FLOW_CELLS if pattern.match(name)), None)
        if flow_cell:
            unit[name], found[name] = flow_cell, "flow"
            continue
        named = unit_of_name(name)
        if named:
            unit[name], found[name] = named, "name"
        elif ANONYMOUS.match(name):
            unit[name], found[name] = None, "neighbours"
        else:
            unit[name], found[name] = "other", "other"

    # Neighbours over the small nets; repair and port buffers pass a unit on
    # to the logic behind them, but are drawn as buffers. The few cells that
    # see only large nets or scan and clock pins are then placed by those.
    relay = {name for name in unit if unit[name] in ("repair", "port_buffers")}
    spread = {name: unit[name] for name in unit if found[name] in ("name", "block")}
    steps = spread_units(layout, unit, found, relay, spread, NEIGHBOUR_FANOUT, IGNORED_PINS)
    steps += spread_units(layout, unit, found, relay, spread, None, set())
    for name in unit:
        if found[name] == "neighbours":
            if name in spread:
                unit[name] = spread[name]
            else:
                unit[name], found[name] = "other", "other"
    return drawn, unit, found, steps


def read_marks(path, layout, masters):
    """Cells of the eco DEF at the marked lower-left corners."""
    corners = {}
    for component in layout.components:
        master = masters[component.master]
        if not master.is_fill():
            corners.setdefault((component.x, component.y), []).append(component)
    marked = []
    missing = 0
    with open(path) as points:
        for line in points:
            if not line.strip():
                continue
            x, y = (round(float(value) * layout.units) for value in line.split())
            cells = corners.get((x, y), [])
            if len(cells) != 1:
                missing += 1
                continue
            marked.append(cells[0])
    if missing:
        raise RuntimeError(f"{path}: {missing} marks match no single cell of the DEF")
    return marked


def table(layout, masters, drawn, unit, found, marked):
    counts = collections.defaultdict(collections.Counter)
    for component in drawn:
        name = component.name
        counts[unit[name]][found[name]] += 1
        counts[unit[name]]["area"] += masters[component.master].width * masters[component.master].height
    for component in marked:
        counts[unit[component.name]]["marked"] += 1
    rows = []
    header = f"{'unit':<48} {'by name':>8} {'by nets':>8} {'flow':>6} {'cells':>7} {'area um2':>9}"
    if marked:
        header += f" {'added':>6}"
    header += "  names"
    rows.append(header)
    totals = collections.Counter()
    for key in sorted(counts, key=unit_order):
        count = counts[key]
        cells = count["name"] + count["neighbours"] + count["flow"] + count["other"]
        line = (f"{unit_label(key):<48} {count['name']:>8} {count['neighbours']:>8} {count['flow'] + count['other']:>6} "
                f"{cells:>7} {count['area']:>9.1f}")
        if marked:
            line += f" {count['marked']:>6}"
        rows.append(line + "  " + unit_names(key))
        totals.update(count)
        totals["cells"] += cells
    other = counts.get("other", collections.Counter())
    line = (f"{'all drawn cells':<48} {totals['name']:>8} {totals['neighbours']:>8} {totals['flow'] + totals['other']:>6} "
            f"{totals['cells']:>7} {totals['area']:>9.1f}")
    if marked:
        line += f" {totals['marked']:>6}"
    rows.append(line)
    not_drawn = collections.Counter()
    for component in layout.components:
        master = masters[component.master]
        kind = "fill" if master.is_fill() else "tap and end" if master.is_tap() else "SRAM" if master.is_block() else None
        if kind:
            not_drawn[kind] += 1
    rows.append("not drawn as cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(not_drawn.items()))
                + " (the SRAMs as outlines)")
    rows.append(f"other (no unit found): {other['other']} cells")
    return rows, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--table")
    parser.add_argument("--marks")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()

    masters = def_reader.read_lefs(arguments.lef)
    layout = def_reader.read_def(arguments.def_file, masters)
    drawn, unit, found, steps = classify(layout, masters)
    marked = read_marks(arguments.marks, layout, masters) if arguments.marks else []
    rows, counts = table(layout, masters, drawn, unit, found, marked)
    rows[0:0] = [f"{arguments.def_file}: units of {len(drawn)} cells, logic without a unit in its name "
                 f"placed by its neighbours in {steps} steps",
                 "by name: the unit is in the cell's name; by nets: logic without one, given the unit of most of "
                 "its neighbours; flow: cells of the layout stages, by name, and clock gates, by master"]
    print("\n".join(rows))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(rows) + "\n")

    micron = layout.micron
    die_x0, die_y0, die_x1, die_y1 = (micron(value) for value in layout.die)
    die_width = die_x1 - die_x0
    lanes_per_cluster = collections.Counter()
    for key in counts:
        if key.startswith("lane "):
            lanes_per_cluster[int(key.split()[1])] += 1

    picture = Picture()
    styles = {}
    for key in sorted(counts, key=unit_order):
        styles[key] = picture.style(key, unit_colour(key, lanes_per_cluster))
    text_style = picture.text_style()
    mark_style = picture.style("added cells", 0x000000, pattern=1, width=2)

    # Cells, drawn in the order of the legend so that the flow's cells lie on top
    order = {key: unit_order(key) for key in counts}
    for component in sorted(drawn, key=lambda cell: order[unit[cell.name]]):
        x0, y0, x1, y1 = (micron(value) for value in component.box)
        picture.box(styles[unit[component.name]], x0, y0, x1, y1)

    srams = [(component.name, tuple(micron(value) for value in component.box)) for component in layout.blocks(masters)]
    keepouts = [tuple(micron(value) for value in box) for box in layout.keepouts()]
    sram_style, keepout_style = draw_floorplan(picture, (die_x0, die_y0, die_x1, die_y1), srams, keepouts, text_style)

    # Marked cells: a frame of at least 1.6 um around each
    for component in marked:
        x0, y0, x1, y1 = (micron(value) for value in component.box)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        half = max(0.8, (x1 - x0) / 2 + 0.2)
        picture.box(mark_style, cx - half, cy - 0.8, cx + half, cy + 0.8)

    # Title above, legend below the die in three columns
    picture.text(text_style, arguments.title, die_x0, die_y1 + 3.0)
    entries = [(styles[key], f"{unit_label(key)}: {sum(counts[key][k] for k in ('name', 'neighbours', 'flow', 'other'))}")
               for key in sorted(counts, key=unit_order)]
    entries.append((sram_style, f"SRAM outline (c<cluster> l<lane> payload or tag SRAM): {len(srams)}"))
    entries.append((keepout_style, "keep-out: placement and M1-M4 routing blockage"))
    if marked:
        entries.append((mark_style, f"cell added by the late change (frame around it): {len(marked)}"))
    columns = 3
    per_column = -(-len(entries) // columns)
    column_width = die_width / columns
    line_step = 2.6
    for i, (style, label) in enumerate(entries):
        column, row = divmod(i, per_column)
        x = die_x0 + column * column_width
        y = die_y0 - 4.0 - row * line_step
        picture.box(style, x, y - 0.9, x + 2.6, y + 0.9)
        picture.text(text_style, label, x + 3.4, y)
    note_y = die_y0 - 4.0 - per_column * line_step
    picture.text(text_style, "Units: registers and instantiated cells by the RTL hierarchy in their names, other "
                             "logic by the unit of most of its neighbours; borders between units are approximate.",
                 die_x0, note_y)
    legend_bottom = note_y - 2.0
    window = (die_x0 - 2.0, legend_bottom, die_x1 + 2.0, die_y1 + 5.0)
    width, height = picture.save(arguments.picture, window, arguments.width, font_size=2)
    print(f"Wrote {arguments.picture}, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
