# ============================================================================
# congestion_map.py : Routing track use of a routed DEF per bin and layer, as heat maps
# ============================================================================

# Run by $PYTHON_EXE with the routed DEF, the technology LEF (for each
# layer's preferred direction), the LEF files of the cells, the routing
# layers and the picture to write. The die is cut into square bins of
# --bin-gcells global-routing cells (the DEF's GCELLGRID). On each layer:
#
#   free track length of a bin = its preferred-direction tracks (the DEF's
#     TRACKS) times the bin's length along them, less the track length under
#     the SRAMs' obstructions, the routing blockages and the supply wires
#   use of a bin = length of the signal and clock wires on the layer in the
#     bin (wrong-way pieces included) / free track length
#
# The large map is the use of all the layers together (their wire length
# over their free track length), the small ones each layer's own. A bin with
# less than MIN_FREE of its track length free is drawn grey. --overflow names
# a global-route congestion report (global_route -congestion_report_file),
# whose overflowed global-routing cells are marked on the large map.

import argparse
import re
import sys

import numpy

import def_reader
from picture_view import HEAT, Picture, draw_floorplan, interpolate

MIN_FREE = 0.10
STEPS = 10
TOP = 1.2


class Axes:
    """Bin edges in x and y, in DEF units, over the die."""

    def __init__(self, die, bin_size):
        self.x = numpy.append(numpy.arange(die[0], die[2], bin_size), die[2]).astype(numpy.float64)
        self.y = numpy.append(numpy.arange(die[1], die[3], bin_size), die[3]).astype(numpy.float64)

    def shape(self):
        return len(self.y) - 1, len(self.x) - 1


def spread(edges, start, end):
    """Bins of edges that the spans start to end cross, with the length of
    each span in each: (span index, bin, length) arrays."""
    start = numpy.asarray(start, dtype=numpy.float64)
    end = numpy.asarray(end, dtype=numpy.float64)
    first = numpy.clip(numpy.searchsorted(edges, start, side="right") - 1, 0, len(edges) - 2)
    last = numpy.clip(numpy.searchsorted(edges, end, side="left") - 1, 0, len(edges) - 2)
    last = numpy.maximum(last, first)
    counts = last - first + 1
    span = numpy.repeat(numpy.arange(len(start)), counts)
    offsets = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
    bins = first[span] + offsets
    length = numpy.minimum(end[span], edges[bins + 1]) - numpy.maximum(start[span], edges[bins])
    return span, bins, numpy.maximum(length, 0.0)


def layer_tracks(layout, layer, direction):
    """Positions of the layer's preferred-direction tracks: y for a
    horizontal layer, x for a vertical one."""
    axis = "Y" if direction == "HORIZONTAL" else "X"
    positions = [start + i * step for kind, start, count, step, name in layout.tracks
                 if name == layer and kind == axis for i in range(count)]
    return numpy.unique(numpy.array(positions, dtype=numpy.float64))


def obstruction_boxes(layout, masters, layer):
    """Boxes on the layer that no signal wire may use: the blocks'
    obstructions, the routing blockages and the supply wires."""
    boxes = []
    units = layout.units
    for component in layout.blocks(masters):
        master = masters[component.master]
        width = round(master.width * units)
        height = round(master.height * units)
        if component.orient not in ("N", "S", "FN", "FS"):
            raise RuntimeError(f"{component.name}: orientation {component.orient} not handled")
        for x0, y0, x1, y1 in master.obstructions.get(layer, []):
            x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
            if component.orient in ("S", "FN"):
                x0, x1 = width - x1, width - x0
            if component.orient in ("S", "FS"):
                y0, y1 = height - y1, height - y0
            boxes.append((component.x + x0, component.y + y0, component.x + x1, component.y + y1))
    for kind, blockage_layer, box, partial in layout.blockages:
        if kind == "LAYER" and blockage_layer == layer:
            boxes.append(box)
    for wire_layer, width, x0, y0, x1, y1 in layout.special_wires:
        if wire_layer == layer:
            half = width // 2
            boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def layer_use(layout, masters, axes, layer, direction):
    """Free track length and wire length per bin of one layer."""
    horizontal = direction == "HORIZONTAL"
    # Along: the preferred direction; across: the other
    along_edges, across_edges = (axes.x, axes.y) if horizontal else (axes.y, axes.x)
    tracks = layer_tracks(layout, layer, direction)
    per_across, _ = numpy.histogram(tracks, bins=across_edges)
    capacity = numpy.outer(per_across, numpy.diff(along_edges))

    blocked = numpy.zeros_like(capacity)
    for x0, y0, x1, y1 in obstruction_boxes(layout, masters, layer):
        a0, a1, c0, c1 = (x0, x1, y0, y1) if horizontal else (y0, y1, x0, x1)
        inside = tracks[(tracks >= c0) & (tracks <= c1)]
        if not len(inside):
            continue
        per_bin, _ = numpy.histogram(inside, bins=across_edges)
        _, bins, length = spread(along_edges, [a0], [a1])
        overlap = numpy.zeros(len(along_edges) - 1)
        numpy.add.at(overlap, bins, length)
        blocked += numpy.outer(per_bin, overlap)
    free = numpy.maximum(capacity - blocked, 0.0)

    # Work in (y bin, x bin) order from here on
    if not horizontal:
        capacity, free = capacity.T, free.T

    # Wire length per bin: horizontal pieces spread over the x bins of their
    # y bin, vertical ones over the y bins of their x bin
    used = numpy.zeros_like(capacity)
    segments = numpy.array([wire[1:] for net in layout.nets for wire in net.wires if wire[0] == layer],
                           dtype=numpy.float64).reshape(-1, 4)
    xs0, ys0, xs1, ys1 = segments.T
    flat = ys0 == ys1
    span, bins, length = spread(axes.x, numpy.minimum(xs0, xs1)[flat], numpy.maximum(xs0, xs1)[flat])
    rows = numpy.clip(numpy.searchsorted(axes.y, ys0[flat][span], side="right") - 1, 0, len(axes.y) - 2)
    numpy.add.at(used, (rows, bins), length)
    upright = (xs0 == xs1) & (ys0 != ys1)
    span, bins, length = spread(axes.y, numpy.minimum(ys0, ys1)[upright], numpy.maximum(ys0, ys1)[upright])
    columns = numpy.clip(numpy.searchsorted(axes.x, xs0[upright][span], side="right") - 1, 0, len(axes.x) - 2)
    numpy.add.at(used, (bins, columns), length)
    return capacity, free, used


def read_overflow(path):
    """Global-routing cells of a congestion report: (x0, y0, x1, y1) in
    microns with the report's overflow."""
    cells = []
    overflow = None
    with open(path) as report:
        for line in report:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                overflow = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                cells.append(tuple(float(value) for value in match.groups()) + (overflow,))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--bin-gcells", type=int, default=8)
    parser.add_argument("--overflow")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()

    directions = def_reader.read_routing_layers(arguments.tech_lef)
    masters = def_reader.read_lefs(arguments.lef)
    layout = def_reader.read_def(arguments.def_file, masters, wires=True)
    steps = {kind: step for kind, start, count, step in layout.gcell_grid}
    if steps.get("X") != steps.get("Y"):
        raise RuntimeError(f"{arguments.def_file}: GCELLGRID steps differ in x and y: {steps}")
    bin_size = arguments.bin_gcells * steps["X"]
    axes = Axes(layout.die, bin_size)
    micron = layout.micron

    print(f"{arguments.def_file}: bins of {arguments.bin_gcells} x {arguments.bin_gcells} global-routing cells "
          f"({micron(bin_size):.2f} x {micron(bin_size):.2f} um), {axes.shape()[1]} x {axes.shape()[0]}")
    print(f"{'layer':<6} {'dir':<4} {'wire mm':>8} {'free mm':>8} {'use':>6} {'peak':>6} {'>0.8':>5} {'>1.0':>5}  peak bin (um)")
    per_layer = {}
    total_capacity = numpy.zeros(axes.shape())
    total_free = numpy.zeros(axes.shape())
    total_used = numpy.zeros(axes.shape())
    for layer in arguments.layers:
        capacity, free, used = layer_use(layout, masters, axes, layer, directions[layer])
        shown = free >= MIN_FREE * numpy.maximum(capacity, 1.0)
        use = numpy.where(shown, used / numpy.maximum(free, 1.0), 0.0)
        per_layer[layer] = (use, shown)
        total_capacity += capacity
        total_free += free
        total_used += used
        peak = numpy.unravel_index(numpy.argmax(use), use.shape)
        print(f"{layer:<6} {directions[layer][0]:<4} {micron(used.sum()) / 1000:8.2f} {micron(free.sum()) / 1000:8.2f} "
              f"{used.sum() / free.sum():6.3f} {use.max():6.3f} {int((use > 0.8).sum()):5d} {int((use > 1.0).sum()):5d}  "
              f"{micron(axes.x[peak[1]]):.1f} {micron(axes.y[peak[0]]):.1f}")
    total_shown = total_free >= MIN_FREE * numpy.maximum(total_capacity, 1.0)
    total_use = numpy.where(total_shown, total_used / numpy.maximum(total_free, 1.0), 0.0)
    print(f"all    {' ':<4} {micron(total_used.sum()) / 1000:8.2f} {micron(total_free.sum()) / 1000:8.2f} "
          f"{total_used.sum() / total_free.sum():6.3f} {total_use.max():6.3f} {int((total_use > 0.8).sum()):5d} "
          f"{int((total_use > 1.0).sum()):5d}")
    order = numpy.argsort(total_use, axis=None)[::-1]
    print(f"peak bins of {'+'.join(arguments.layers)} together (x0 y0 x1 y1 in um: use):")
    for index in order[:10]:
        by, bx = numpy.unravel_index(index, total_use.shape)
        print(f"  {micron(axes.x[bx]):7.2f} {micron(axes.y[by]):7.2f} {micron(axes.x[bx + 1]):7.2f} "
              f"{micron(axes.y[by + 1]):7.2f}: {total_use[by, bx]:.3f}")
    overflow = read_overflow(arguments.overflow) if arguments.overflow else []
    if arguments.overflow:
        print(f"{arguments.overflow}: {len(overflow)} overflowed global-routing cells, "
              f"overflow {min((cell[4] for cell in overflow), default=0)} to {max((cell[4] for cell in overflow), default=0)}")

    # Picture: the large map of all layers, then the layers' own in rows of three
    picture = Picture()
    step_styles = [picture.style(f"use {step}", interpolate(HEAT, (step + 0.5) / STEPS)) for step in range(STEPS)]
    over_style = picture.style("use over 1", 0xffffff, frame=0x000000, pattern=0)
    top_style = picture.style(f"use over {TOP}", 0xff4040)
    empty_style = picture.style("no free tracks", 0xdcdcdc)
    overflow_style = picture.style("overflow", 0xff0000)
    text_style = picture.text_style()

    def style_of(value):
        if value > TOP:
            return top_style
        if value > 1.0:
            return over_style
        return step_styles[min(int(value * STEPS), STEPS - 1)]

    die = tuple(micron(value) for value in layout.die)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    srams = [(component.name, tuple(micron(value) for value in component.box)) for component in layout.blocks(masters)]
    keepouts = [tuple(micron(value) for value in box) for box in layout.keepouts()]

    def draw_map(use, shown, origin, scale, labels):
        def place(box):
            return tuple(origin[i % 2] + (value - die[i % 2]) * scale for i, value in enumerate(box))
        for by in range(use.shape[0]):
            for bx in range(use.shape[1]):
                box = place((micron(axes.x[bx]), micron(axes.y[by]), micron(axes.x[bx + 1]), micron(axes.y[by + 1])))
                picture.box(style_of(use[by, bx]) if shown[by, bx] else empty_style, *box)
        return draw_floorplan(picture, place(die), [(name, place(box)) for name, box in srams],
                              [place(box) for box in keepouts], text_style if labels else None,
                              line_width=2 if labels else 1)

    sram_style, keepout_style = draw_map(total_use, total_shown, (die[0], die[1]), 1.0, True)
    for x0, y0, x1, y1, value in overflow:
        picture.box(overflow_style, x0, y0, x1, y1)
    picture.text(text_style, arguments.title, die[0], die[3] + 3.0)
    picture.text(text_style, f"{'+'.join(arguments.layers)} together: wire length / free track length, "
                             f"use {total_used.sum() / total_free.sum():.2f} over the block, peak bin {total_use.max():.2f}",
                 die[0], die[1] - 2.5)

    gap = 4.0
    scale = (die_width - 2 * gap) / 3 / die_width
    panel_height = die_height * scale
    top_y = die[1] - 8.0
    for i, layer in enumerate(arguments.layers):
        row, column = divmod(i, 3)
        x = die[0] + column * (die_width * scale + gap)
        y = top_y - row * (panel_height + 6.0) - panel_height
        use, shown = per_layer[layer]
        draw_map(use, shown, (x, y), scale, False)
        picture.text(text_style, f"{layer} ({directions[layer].lower()}): peak {use.max():.2f}, "
                                 f"{int((use > 0.8).sum())} bins over 0.8", x, y + panel_height + 2.0)
    rows = -(-len(arguments.layers) // 3)
    legend_y = top_y - rows * (panel_height + 6.0) - 1.0

    # Colour scale, bin size and the marks
    picture.text(text_style, "use per bin", die[0], legend_y)
    swatch = 9.0
    scale_x = die[0] + 22.0
    for step, style in enumerate(step_styles):
        x = scale_x + step * swatch
        picture.box(style, x, legend_y - 1.0, x + swatch, legend_y + 1.0)
        picture.text(text_style, f"{step / STEPS:.1f}", x, legend_y - 2.6, "centre")
    x = scale_x + STEPS * swatch
    picture.box(over_style, x, legend_y - 1.0, x + swatch, legend_y + 1.0)
    picture.text(text_style, "1.0", x, legend_y - 2.6, "centre")
    picture.box(top_style, x + swatch, legend_y - 1.0, x + 2 * swatch, legend_y + 1.0)
    picture.text(text_style, f"{TOP:.1f}", x + swatch, legend_y - 2.6, "centre")
    x += 2 * swatch + 6.0
    picture.box(empty_style, x, legend_y - 1.0, x + 2.6, legend_y + 1.0)
    picture.text(text_style, f"under {MIN_FREE:.0%} of the track length free (SRAM or keep-out below M5)", x + 3.4, legend_y)
    key_y = legend_y - 5.5
    if overflow:
        picture.box(overflow_style, die[0], key_y - 0.6, die[0] + 1.2, key_y + 0.6)
        picture.text(text_style, f"global-route overflow cell ({len(overflow)}, {arguments.overflow.split('/')[-1]}, "
                                 f"large map only)", die[0] + 3.4, key_y)
        key_y -= 3.0
    picture.text(text_style, f"bin {micron(bin_size):.2f} x {micron(bin_size):.2f} um ({arguments.bin_gcells} x "
                             f"{arguments.bin_gcells} global-routing cells); free track length: the DEF's tracks less "
                             f"SRAM obstructions, routing blockages and supply wires", die[0], key_y)
    window = (die[0] - 2.0, key_y - 2.5, die[2] + 2.0, die[3] + 5.0)
    width, height = picture.save(arguments.picture, window, arguments.width, font_size=2)
    print(f"Wrote {arguments.picture}, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
