# ============================================================================
# picture_view.py : Boxes, text and legends in microns, saved as a PNG by KLayout
# ============================================================================

# Drawing layer for the layout pictures (unit_picture.py, density_map.py and
# congestion_map.py), through the klayout module's LayoutView, which draws
# without a display. Each style is a layer of its own; styles made later are
# drawn over the earlier ones. Text is drawn in KLayout's own font, of one
# size in pixels for the whole picture.

import re

import klayout.db as db
import klayout.lay as lay


class Picture:
    def __init__(self, dbu=0.001):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []

    def style(self, name, fill, frame=None, pattern=0, width=1):
        """A layer drawn with a fill colour and a frame colour (RGB integers);
        pattern 0 fills solid, 1 leaves the inside empty."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, name, fill, fill if frame is None else frame, pattern, width))
        return index

    def box(self, style, x0, y0, x1, y1):
        self.top.shapes(style).insert(db.DBox(x0, y0, x1, y1))

    def text_style(self, name="text", colour=0x000000):
        """A layer for text; its line width of 0 keeps the view from marking
        each text's origin with a dot."""
        return self.style(name, colour, width=0)

    def text(self, style, text, x, y, anchor="left"):
        """Text at x y (microns), drawn in the style's frame colour at the
        picture's font size; anchor left, centre or right, on its middle."""
        align = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
        label = db.DText(text, db.DTrans(db.DVector(x, y)))
        label.halign = align[anchor]
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(style).insert(label)

    def save(self, path, box, width, font_size=3):
        """The window box (x0, y0, x1, y1 in microns) as a PNG width pixels
        wide; text in KLayout's own font at font_size (0 for about 10 pixels,
        6 for about 24)."""
        window = db.DBox(*box)
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        # A layer later in the list is drawn over the earlier ones
        for index, name, fill, frame, pattern, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.name = name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("default-font-size", str(font_size))
        view.max_hier()
        view.zoom_box(window)
        height = round(width * window.height() / window.width())
        view.save_image(path, width, height)
        return width, height


def interpolate(stops, value):
    """Colour at value (0 to 1) along the colour stops [(position, RGB)]."""
    value = min(max(value, 0.0), 1.0)
    for (p0, c0), (p1, c1) in zip(stops, stops[1:]):
        if value <= p1:
            t = 0.0 if p1 == p0 else (value - p0) / (p1 - p0)
            channels = [round(((c0 >> s) & 255) * (1 - t) + ((c1 >> s) & 255) * t) for s in (16, 8, 0)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return stops[-1][1]


# Heat maps: dark violet through blue and green to yellow for high values
# (the viridis scale, which stays readable in grey and to colour-blind eyes)
HEAT = [(0.0, 0x440154), (0.25, 0x3b528b), (0.5, 0x21918c), (0.75, 0x5ec962), (1.0, 0xfde725)]


def sram_label(name):
    """Short name of a lane SRAM, as lines: c<cluster> l<lane> and its use."""
    match = re.match(r"g_cluster\[(\d+)\]\.u_cluster\.g_lane\[(\d+)\]\.u_lane\.u_(\w+)_sram\.", name)
    return [f"c{match.group(1)} l{match.group(2)}", match.group(3)] if match else [name]


def draw_floorplan(picture, die, srams, keepouts, text_style, line_width=2):
    """Die outline, SRAM outlines with their short names and the keep-out,
    in microns (without names if text_style is None); returns the styles of
    the SRAMs and of the keep-out."""
    die_style = picture.style("die", 0x000000, pattern=1)
    keepout_style = picture.style("keep-out", 0x404040, pattern=1, width=line_width)
    sram_style = picture.style("SRAM", 0x000000, pattern=1, width=line_width)
    picture.box(die_style, *die)
    for x0, y0, x1, y1 in keepouts:
        picture.box(keepout_style, x0, y0, x1, y1)
        if text_style is None:
            continue
        picture.text(text_style, "keep-out", (x0 + x1) / 2, (y0 + y1) / 2 + 1.2, "centre")
        picture.text(text_style, "no cells, M1-M4 blocked", (x0 + x1) / 2, (y0 + y1) / 2 - 1.2, "centre")
    for name, (x0, y0, x1, y1) in srams:
        picture.box(sram_style, x0, y0, x1, y1)
        if text_style is None:
            continue
        lines = sram_label(name)
        for i, line in enumerate(lines):
            picture.text(text_style, line, (x0 + x1) / 2, (y0 + y1) / 2 + 1.8 * (len(lines) / 2 - i - 0.5), "centre")
    return sram_style, keepout_style
