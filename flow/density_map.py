# ============================================================================
# density_map.py : Placement density of a routed DEF per bin, as a heat map
# ============================================================================

# Run by $PYTHON_EXE with the DEF, the LEF files of its cells and the
# picture to write. The rows are cut into bins of --bin-rows rows by as many
# sites as make a square; a bin's density is the area of its standard cells
# (fill and tap cells excluded, by their LEF class) over its placeable area:
# the sites of its rows outside the SRAMs and the placement blockages. A bin
# with less than MIN_PLACEABLE of its sites placeable is drawn grey. It
# prints the peak bins and the share of bins in each density step.
# --strips names an earlier stage's DEF whose partial placement blockages
# (the late-change strips beside the SRAM columns, which placement lifts
# once it is done) are drawn as outlines.

import argparse
import sys

import klayout.db as db
import numpy

import def_reader
from picture_view import HEAT, Picture, draw_floorplan, interpolate

MIN_PLACEABLE = 0.25
STEPS = 10


def site_grid(layout):
    """Site width, row height and the grid's origin, from the rows."""
    site = min(row[4] for row in layout.rows)
    heights = sorted({row[1] for row in layout.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    x0 = min(row[0] for row in layout.rows)
    y0 = heights[0]
    columns = max((row[0] + row[2] * row[4] - x0) // site for row in layout.rows)
    rows = (heights[-1] - y0) // row_height + 1
    return site, row_height, x0, y0, columns, rows


def fill_sites(grid, boxes, site, row_height, x0, y0, value):
    """Set the sites that each box covers (wholly or in part) to value."""
    rows, columns = grid.shape
    for bx0, by0, bx1, by1 in boxes:
        r0 = max(0, (by0 - y0) // row_height)
        r1 = min(rows, -(-(by1 - y0) // row_height))
        c0 = max(0, (bx0 - x0) // site)
        c1 = min(columns, -(-(bx1 - x0) // site))
        if r1 > r0 and c1 > c0:
            grid[r0:r1, c0:c1] = value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--bin-rows", type=int, default=16)
    parser.add_argument("--strips")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=2000)
    arguments = parser.parse_args()

    masters = def_reader.read_lefs(arguments.lef)
    layout = def_reader.read_def(arguments.def_file, masters)
    site, row_height, x0, y0, columns, rows = site_grid(layout)

    # Placeable sites: the rows, less the SRAMs and the placement blockages
    placeable = numpy.zeros((rows, columns), dtype=numpy.int8)
    for rx, ry, count_x, count_y, step_x, step_y in layout.rows:
        r = (ry - y0) // row_height
        c = (rx - x0) // site
        placeable[r:r + count_y, c:c + count_x] = 1
    fill_sites(placeable, [component.box for component in layout.blocks(masters)], site, row_height, x0, y0, 0)
    fill_sites(placeable, layout.placement_blockages(), site, row_height, x0, y0, 0)

    # Cell area per site row: each cell covers whole sites of its row(s)
    occupied = numpy.zeros((rows, columns), dtype=numpy.float64)
    cells = 0
    for component in layout.components:
        master = masters[component.master]
        if master.is_fill() or master.is_tap() or master.is_block():
            continue
        cells += 1
        bx0, by0, bx1, by1 = component.box
        r0 = (by0 - y0) // row_height
        r1 = -(-(by1 - y0) // row_height)
        c0 = (bx0 - x0) // site
        c1 = -(-(bx1 - x0) // site)
        occupied[r0:r1, c0:c1] += 1.0
    overlap = int((occupied > 1).sum())

    # Bins of bin_rows rows by the number of sites that makes them square
    bin_rows = arguments.bin_rows
    bin_columns = round(bin_rows * row_height / site)
    bins_y = -(-rows // bin_rows)
    bins_x = -(-columns // bin_columns)
    pad = ((0, bins_y * bin_rows - rows), (0, bins_x * bin_columns - columns))
    placeable_bins = numpy.pad(placeable, pad).reshape(bins_y, bin_rows, bins_x, bin_columns).sum(axis=(1, 3))
    occupied_bins = numpy.pad(numpy.minimum(occupied, 1.0), pad).reshape(bins_y, bin_rows, bins_x, bin_columns).sum(axis=(1, 3))
    shown = placeable_bins >= MIN_PLACEABLE * bin_rows * bin_columns
    density = numpy.where(shown, occupied_bins / numpy.maximum(placeable_bins, 1), 0.0)

    micron = layout.micron
    bin_width = micron(bin_columns * site)
    bin_height = micron(bin_rows * row_height)
    values = density[shown]
    print(f"{arguments.def_file}: {cells} standard cells (fill and tap cells excluded) on {columns} x {rows} sites; "
          f"{overlap} sites covered twice")
    print(f"bins of {bin_columns} sites x {bin_rows} rows ({bin_width:.2f} x {bin_height:.2f} um), {bins_x} x {bins_y}; "
          f"{int(shown.sum())} with at least {MIN_PLACEABLE:.0%} of their sites placeable")
    print(f"whole block: {occupied.sum() / placeable.sum():.3f} of the placeable area; "
          f"bins: mean {values.mean():.3f}, median {numpy.median(values):.3f}, peak {values.max():.3f}")
    for step in range(STEPS):
        low, high = step / STEPS, (step + 1) / STEPS
        count = int(((values >= low) & ((values < high) if step < STEPS - 1 else (values <= high))).sum())
        print(f"  density {low:.1f} to {high:.1f}: {count} bins ({count / len(values):.1%})")
    order = numpy.argsort(density, axis=None)[::-1]
    print("peak bins (x0 y0 x1 y1 in um: density):")
    row_x1 = micron(x0 + columns * site)
    row_y1 = micron(y0 + rows * row_height)
    for index in order[:10]:
        by, bx = divmod(int(index), bins_x)
        bx0 = micron(x0) + bx * bin_width
        by0 = micron(y0) + by * bin_height
        print(f"  {bx0:7.2f} {by0:7.2f} {min(bx0 + bin_width, row_x1):7.2f} {min(by0 + bin_height, row_y1):7.2f}: "
              f"{density[by, bx]:.3f}")

    # Picture: the bins, grey where too little is placeable, the floorplan over them
    picture = Picture()
    step_styles = [picture.style(f"density {step}", interpolate(HEAT, (step + 0.5) / STEPS)) for step in range(STEPS)]
    empty_style = picture.style("not placeable", 0xdcdcdc)
    text_style = picture.text_style()
    for by in range(bins_y):
        for bx in range(bins_x):
            bx0 = micron(x0) + bx * bin_width
            by0 = micron(y0) + by * bin_height
            box = (bx0, by0, min(bx0 + bin_width, row_x1), min(by0 + bin_height, row_y1))
            if shown[by, bx]:
                picture.box(step_styles[min(int(density[by, bx] * STEPS), STEPS - 1)], *box)
            else:
                picture.box(empty_style, *box)
    die = tuple(micron(value) for value in layout.die)
    srams = [(component.name, tuple(micron(value) for value in component.box)) for component in layout.blocks(masters)]
    keepouts = [tuple(micron(value) for value in box) for box in layout.keepouts()]
    sram_style, keepout_style = draw_floorplan(picture, die, srams, keepouts, text_style)
    strip_style = picture.style("late-change strips", 0xff00ff, pattern=1, width=2)
    strips = []
    if arguments.strips:
        earlier = def_reader.read_def(arguments.strips, masters)
        region = db.Region()
        for box in earlier.placement_blockages(partial=True):
            region.insert(db.Box(*box))
        for box in region.merged().each():
            bbox = box.bbox()
            strips.append((micron(bbox.left), micron(bbox.bottom), micron(bbox.right), micron(bbox.top)))
            picture.box(strip_style, *strips[-1])
        densities = sorted({density for kind, layer, box, density in earlier.blockages if density is not None})
        print(f"late-change strips from {arguments.strips}: {len(strips)} at most "
              f"{', '.join(f'{density:g}' for density in densities)}% dense in placement")

    # Title, and the colour scale with the bin size below the die
    picture.text(text_style, arguments.title, die[0], die[3] + 3.0)
    scale_y = die[1] - 4.5
    picture.text(text_style, "standard-cell area / placeable area per bin", die[0], scale_y)
    swatch = 9.0
    scale_x = die[0] + 70.0
    for step, style in enumerate(step_styles):
        x = scale_x + step * swatch
        picture.box(style, x, scale_y - 1.0, x + swatch, scale_y + 1.0)
        picture.text(text_style, f"{step / STEPS:.1f}", x, scale_y - 2.6, "centre")
    picture.text(text_style, "1.0", scale_x + STEPS * swatch, scale_y - 2.6, "centre")
    key_y = scale_y - 5.5
    picture.box(empty_style, die[0], key_y - 1.0, die[0] + 2.6, key_y + 1.0)
    picture.text(text_style, f"under {MIN_PLACEABLE:.0%} of the bin placeable (SRAMs, pin channels, keep-out)",
                 die[0] + 3.4, key_y)
    if strips:
        x = die[0] + 125.0
        picture.box(strip_style, x, key_y - 1.0, x + 2.6, key_y + 1.0)
        picture.text(text_style, "late-change strip (partial blockage during placement)", x + 3.4, key_y)
    note_y = key_y - 4.5
    picture.text(text_style, f"bin {bin_width:.2f} x {bin_height:.2f} um ({bin_columns} sites x {bin_rows} rows); "
                             f"fill and tap cells excluded; peak {values.max():.2f}, mean {values.mean():.2f}",
                 die[0], note_y)
    window = (die[0] - 2.0, note_y - 2.5, die[2] + 2.0, die[3] + 5.0)
    width, height = picture.save(arguments.picture, window, arguments.width, font_size=2)
    print(f"Wrote {arguments.picture}, {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
