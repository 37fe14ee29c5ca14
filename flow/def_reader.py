# ============================================================================
# def_reader.py : Cells, nets, wires and blockages of a routed DEF, sizes of LEF cells
# ============================================================================

# Read by the layout pictures (unit_picture.py, density_map.py and
# congestion_map.py). Coordinates stay in DEF units; the Layout's units say
# how many make a micron. Names lose the DEF's escape backslashes, so that
# they read as the RTL's hierarchy (g_cluster[0].u_cluster.g_lane[2]...).

import re

# Orientations that turn a cell by 90 degrees, so that its width runs in y
TURNED = {"E", "W", "FE", "FW"}


class Master:
    """A LEF cell: its size in microns, class and obstructions per layer."""

    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.cell_class = ""
        self.obstructions = {}

    def is_fill(self):
        return self.cell_class.startswith("CORE SPACER")

    def is_tap(self):
        return self.cell_class.startswith("CORE WELLTAP") or self.cell_class.startswith("ENDCAP")

    def is_block(self):
        return self.cell_class.startswith("BLOCK")


class Component:
    """A placed instance: name, master, lower-left corner and orientation."""

    __slots__ = ("name", "master", "x", "y", "orient", "box")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Net:
    """A net: its name, the (instance, pin) pairs on it and, if read, its wires
    as (layer, x0, y0, x1, y1) segments in DEF units."""

    __slots__ = ("name", "pins", "wires")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.wires = []


class Layout:
    """A DEF's contents; blockages are (kind, layer, box, partial density)."""

    def __init__(self):
        self.design = ""
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.tracks = []
        self.gcell_grid = []
        self.components = []
        self.blockages = []
        self.nets = []
        self.special_wires = []

    def micron(self, value):
        return value / self.units

    def blocks(self, masters):
        """Components whose master is a block (the SRAMs)."""
        return [component for component in self.components if masters[component.master].is_block()]

    def keepouts(self):
        """Placement blockages that routing blockages cover as well."""
        routing = {box for kind, layer, box, partial in self.blockages if kind == "LAYER"}
        return [box for kind, layer, box, partial in self.blockages if kind == "PLACEMENT" and box in routing]

    def placement_blockages(self, partial=False):
        """Boxes of the hard placement blockages, or of the partial ones."""
        return [box for kind, layer, box, density in self.blockages
                if kind == "PLACEMENT" and (density is not None) == partial]


def read_lefs(paths):
    """Masters of the LEF files by name."""
    masters = {}
    for path in paths:
        master = None
        obstruction_layer = None
        in_obstructions = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    in_obstructions = False
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master.cell_class:
                    master.cell_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "OBS":
                    in_obstructions = True
                elif in_obstructions and words[0] == "LAYER":
                    obstruction_layer = words[1]
                elif in_obstructions and words[0] == "RECT":
                    box = tuple(float(value) for value in words[1:5])
                    master.obstructions.setdefault(obstruction_layer, []).append(box)
                elif words[0] == "END" and len(words) == 1 and in_obstructions:
                    in_obstructions = False
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


def read_routing_layers(path):
    """Preferred direction (HORIZONTAL or VERTICAL) of each routing layer of
    a technology LEF."""
    directions = {}
    layer = None
    routing = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == "DIRECTION":
                directions[layer] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return directions


def unescape(name):
    return name.replace("\\", "")


# A point of a wire: ( x y ) or ( x y extension ), where * repeats the last value
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_segments(layer, text, segments):
    """Segments of one wire statement after its layer name: the path through
    its points; a via or a RECT patch adds none."""
    text = text.split(" RECT ")[0]
    x = y = None
    previous = None
    for match in POINT.finditer(text):
        x_text, y_text = match.groups()
        x = x if x_text == "*" else int(x_text)
        y = y if y_text == "*" else int(y_text)
        if previous is not None and (x, y) != previous:
            segments.append((layer, previous[0], previous[1], x, y))
        previous = (x, y)


def read_def(path, masters, wires=False):
    """The layout of a DEF. With wires, each net's routed segments and the
    special nets' wires (layer, width, x0, y0, x1, y1) are read as well."""
    layout = Layout()
    section = None
    statement = ""
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if section is None:
                if keyword == "DESIGN":
                    layout.design = words[1]
                elif keyword == "UNITS":
                    layout.units = int(words[3])
                elif keyword == "DIEAREA":
                    layout.die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif keyword == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy
                    layout.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                        int(words[11]), int(words[12])))
                elif keyword == "TRACKS":
                    # TRACKS X|Y start DO count STEP step LAYER name
                    layout.tracks.append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))
                elif keyword == "GCELLGRID":
                    # GCELLGRID X|Y start DO count STEP step
                    layout.gcell_grid.append((words[1], int(words[2]), int(words[4]), int(words[6])))
                elif keyword in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = keyword
                continue
            if keyword == "END" and len(words) > 1 and words[1] == section:
                section = None
                net = None
                continue

            if section == "COMPONENTS":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                placed = [i for i, word in enumerate(parts) if word in ("PLACED", "FIXED")]
                if not placed:
                    continue
                i = placed[0]
                component = Component(unescape(parts[1]), parts[2], int(parts[i + 2]), int(parts[i + 3]), parts[i + 5])
                master = masters.get(component.master)
                if master is None:
                    raise RuntimeError(f"{path}: no LEF size for master {component.master} of {component.name}")
                width = round(master.width * layout.units)
                height = round(master.height * layout.units)
                if component.orient in TURNED:
                    width, height = height, width
                component.box = (component.x, component.y, component.x + width, component.y + height)
                layout.components.append(component)

            elif section == "BLOCKAGES":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                parts = statement.replace("(", " ").replace(")", " ").split()
                statement = ""
                kind = parts[1]
                layer = parts[2] if kind == "LAYER" else None
                partial = float(parts[parts.index("PARTIAL") + 1]) if "PARTIAL" in parts else None
                rect = parts.index("RECT")
                box = tuple(int(value) for value in parts[rect + 1:rect + 5])
                layout.blockages.append((kind, layer, box, partial))

            elif section == "NETS":
                if keyword == "-":
                    net = Net(unescape(words[1]))
                    layout.nets.append(net)
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                    in_pins = True
                else:
                    text = line
                if net is None:
                    continue
                if in_pins:
                    pin_text, plus, rest = text.partition("+")
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pin_text):
                        net.pins.append((unescape(instance), pin))
                    if plus:
                        in_pins = False
                        text = "+" + rest
                    else:
                        continue
                if wires:
                    for statement_text in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", text)[1:]:
                        layer_name, _, points = statement_text.partition(" ")
                        wire_segments(layer_name, points, net.wires)

            elif section == "SPECIALNETS" and wires:
                for statement_text in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", line)[1:]:
                    parts = statement_text.split()
                    if len(parts) < 2 or not parts[1].isdigit():
                        continue
                    layer_name = parts[0]
                    width = int(parts[1])
                    segments = []
                    wire_segments(layer_name, statement_text, segments)
                    for _, x0, y0, x1, y1 in segments:
                        layout.special_wires.append((layer_name, width, x0, y0, x1, y1))
    return layout
