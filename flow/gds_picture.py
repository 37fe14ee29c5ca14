# ============================================================================
# gds_picture.py : Layout picture of the GDS, cells and macros
# ============================================================================

# Run by klayout -zz -r with the variables gds_file, macro_lef, macro_name,
# picture_file, width and window (empty for the whole die, else x0 y0 x1 y1
# in microns) given by -rd; marks, if given, names a file of points in
# microns (x y a line) that are drawn as red squares, such as a change's
# new cells.

import re

import pya

# Cell outlines and the cells' own M1, without the wires above, which
# would hide them: logic cells show by their M1, fill cells as empty
# outlines. The keep-out is the square without cells, the SRAM columns are
# drawn by their outlines.
layers = [
    ("235/0", "die", 0x000000, 0xffffff, 1),
    ("100/0", "cell outlines", 0xc0c0c0, 0xffffff, 1),
    ("19/0", "M1", 0x3050b0, 0x3050b0, 0),
    ("236/0", "macro outlines", 0x000000, 0x404040, 5),
]

# A window of the die shows the wires on M2 to M4 over the cells as well
wires = [
    ("20/0", "M2", 0x30a030, 0x30a030, 1),
    ("30/0", "M3", 0xd08020, 0xd08020, 1),
    ("40/0", "M4", 0xc03030, 0xc03030, 1),
]
if window.split():
    layers = layers[:3] + wires + layers[3:]

view = pya.LayoutView()
index = view.load_layout(gds_file, True)
layout = view.cellview(index).layout()

# The SRAM has no layout of its own: its outline, from its LEF, is drawn in
# the picture's copy only
with open(macro_lef) as lef:
    text = lef.read()
size = re.search(r"MACRO\s+" + re.escape(macro_name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
if not size:
    raise RuntimeError(f"No SIZE of {macro_name} in {macro_lef}")
macro = layout.cell(macro_name)
if macro is None:
    raise RuntimeError(f"No cell {macro_name} in {gds_file}")
outline = layout.layer(236, 0)
macro.shapes(outline).insert(pya.DBox(0, 0, float(size.group(1)), float(size.group(2))))

# Marks in the picture's copy only, 1.5 um squares around each point
if "marks" in globals() and marks:
    mark_layer = layout.layer(237, 0)
    with open(marks) as points:
        for line in points:
            x, y = (float(value) for value in line.split())
            layout.top_cell().shapes(mark_layer).insert(pya.DBox(x - 0.75, y - 0.75, x + 0.75, y + 0.75))
    layers.append(("237/0", "marks", 0xe00000, 0xe00000, 0))

view.clear_layers()
for source, name, frame, fill, pattern in layers:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.name = name
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
if window.split():
    x0, y0, x1, y1 = (float(value) for value in window.split())
    box = pya.DBox(x0, y0, x1, y1)
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = layout.top_cell().dbbox()
picture_width = int(width)
picture_height = int(picture_width * box.height() / box.width())
view.save_image(picture_file, picture_width, picture_height)
print(f"Wrote {picture_file}, {picture_width} x {picture_height}")
