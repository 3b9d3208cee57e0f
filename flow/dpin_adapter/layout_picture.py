# ============================================================================
# layout_picture.py : DEF reading and drawing for layout pictures
# ============================================================================

import re
import statistics

import pya

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


class Component:
    def __init__(self, name, cell, x, y, orient):
        self.name = name
        self.cell = cell
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self, path, clock_nets=False):
        with open(path) as stream:
            text = stream.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = pya.DBox(*(int(value) / self.units for value in die.groups()))
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.clock_nets = {}
        if clock_nets:
            self.clock_nets = self._clock_nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, keyword):
        start = text.index("\n%s " % keyword)
        end = text.index("\nEND %s" % keyword, start)
        return text[text.index(";", start) + 1:end].split(";")

    def _components(self, statements):
        pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
        components = []
        for statement in statements:
            match = pattern.search(statement)
            if match:
                name, cell, x, y, orient = match.groups()
                components.append(Component(name.replace("\\", ""), cell, int(x) / self.units,
                                            int(y) / self.units, orient))
        return components

    def _pins(self, statements):
        pins = []
        for statement in statements:
            name = re.search(r"- (\S+)", statement)
            place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if not name or not place or re.search(r"USE (POWER|GROUND)", statement):
                continue
            x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
            distances = {"west": x - self.die.left, "east": self.die.right - x,
                         "south": y - self.die.bottom, "north": self.die.top - y}
            pins.append((name.group(1).replace("\\", ""), x, y, min(distances, key=distances.get)))
        return pins

    # Each routed wire is kept as (layer, points in microns). Vias and
    # patches are dropped.
    def _clock_nets(self, statements):
        nets = {}
        for statement in statements:
            if "USE CLOCK" not in statement:
                continue
            tokens = statement.split()
            name = tokens[1].replace("\\", "")
            head = statement.split("+", 1)[0]
            members = re.findall(r"\( (\S+) (\S+) \)", head)
            wires = []
            index = 0
            while index < len(tokens):
                if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[index + 1]
                    index += 2
                    points = []
                    while index < len(tokens) and tokens[index] == "(":
                        x = tokens[index + 1]
                        y = tokens[index + 2]
                        x = points[-1][0] if x == "*" else int(x) / self.units
                        y = points[-1][1] if y == "*" else int(y) / self.units
                        points.append((x, y))
                        index = tokens.index(")", index) + 1
                    if len(points) > 1:
                        wires.append((layer, points))
                else:
                    index += 1
            nets[name] = (members, wires)
        return nets


def tint(colour, share):
    """Colour mixed with white, share being the white part."""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def macro_boxes(design, sizes):
    boxes = []
    for component in design.components:
        if component.cell not in sizes:
            continue
        width, height = sizes[component.cell]
        if DEF_ORIENT[component.orient] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes.append((component.name, pya.DBox(component.x, component.y,
                                               component.x + width, component.y + height)))
    return boxes


def pin_groups(pins):
    groups = {}
    for name, _, _, edge in pins:
        prefix = re.match(r"(?:a\d_)?[a-z]+", name).group(0)
        groups.setdefault(edge, {}).setdefault(prefix, []).append(name)
    return groups


def unit_area(components, match, bin_size, minimum):
    """Bins in which the matched cells of one owner are the majority."""
    counts = {}
    for component in components:
        owner = match(component.name)
        if owner is None:
            continue
        key = (int(component.x // bin_size), int(component.y // bin_size))
        cell = counts.setdefault(key, {})
        cell[owner] = cell.get(owner, 0) + 1
    areas = {}
    for (column, row), owners in counts.items():
        owner = max(owners, key=owners.get)
        if owners[owner] < minimum.get(owner, minimum[None]):
            continue
        areas.setdefault(owner, []).append(pya.DBox(column * bin_size, row * bin_size,
                                                    (column + 1) * bin_size, (row + 1) * bin_size))
    return areas


def mark_pins(canvas, design, layer, size):
    for _, x, y, _ in design.pins:
        canvas.box(layer, pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))


def label_pin_edges(canvas, design, layer, text_height, limit=None):
    die = design.die
    margin = text_height
    for edge, prefixes in pin_groups(design.pins).items():
        names = ["%s_* (%d)" % (prefix, len(members)) if len(members) > 1 else members[0]
                 for prefix, members in sorted(prefixes.items(), key=lambda item: -len(item[1]))]
        names = names[:limit]
        points = [(x, y) for _, x, y, pin_edge in design.pins if pin_edge == edge]
        x = statistics.median(point[0] for point in points)
        y = statistics.median(point[1] for point in points)
        if edge == "west":
            canvas.text(layer, "\n".join(names), die.left - margin, y, text_height, align="right")
        elif edge == "east":
            canvas.text(layer, "\n".join(names), die.right + margin, y, text_height, align="left")
        elif edge == "north":
            canvas.text(layer, ", ".join(names), x, die.top + margin, text_height, valign="bottom")
        else:
            canvas.text(layer, ", ".join(names), x, die.bottom - margin, text_height, valign="top")


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------


class Canvas:
    def __init__(self, dbu=0.001):
        self.layout = pya.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.generator = pya.TextGenerator.default_generator()

    def layer(self, fill, frame=None, width=1, dither=1, transparent=False):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append(("%d/0" % number, fill, fill if frame is None else frame, width, dither,
                            transparent))
        return index

    def copy_shapes(self, source, layer_spec, target, depth=0):
        layer = source.find_layer(*layer_spec)
        if layer is None:
            return
        shapes = source.top_cell().begin_shapes_rec(layer)
        shapes.max_depth = depth
        region = pya.Region(shapes)
        self.top.shapes(target).insert(region.transformed(pya.CplxTrans(source.dbu / self.layout.dbu)))

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def path(self, layer, points, width):
        self.top.shapes(layer).insert(pya.DPath([pya.DPoint(x, y) for x, y in points], width))

    def text(self, layer, string, x, y, height, halo=None, align="center", valign="center", vertical=False):
        lines = string.split("\n")
        line_regions = [self.generator.text(line, self.layout.dbu, height) for line in lines]
        step = int(round(height * 1.5 / self.layout.dbu))
        block = pya.Region()
        for number, region in enumerate(line_regions):
            box = region.bbox()
            shift_x = -box.width() // 2 - box.left if align == "center" else -box.left
            if align == "right":
                shift_x = -box.right
            block += region.moved(shift_x, -number * step)
        if vertical:
            block.transform(pya.Trans(pya.Trans.R90))
        box = block.bbox()
        anchor_x = int(round(x / self.layout.dbu))
        anchor_y = int(round(y / self.layout.dbu))
        offset_x = -box.center().x if vertical else 0
        offset_y = {"center": -box.center().y, "bottom": -box.bottom, "top": -box.top}[valign]
        block.move(anchor_x + offset_x, anchor_y + offset_y)
        if halo is not None:
            margin = int(round(height * 0.3 / self.layout.dbu))
            self.top.shapes(halo).insert(block.bbox().enlarged(margin, margin))
        self.top.shapes(layer).insert(block)
        return block.bbox().to_dtype(self.layout.dbu)

    def inner_point(self, region):
        """Centre of the part of a region farthest from its edges."""
        step = int(round(0.5 / self.layout.dbu))
        inner = region
        while True:
            smaller = inner.sized(-step)
            if smaller.is_empty():
                break
            inner = smaller
        largest = max(inner.each_merged(), key=lambda polygon: polygon.area())
        return largest.bbox().center().to_dtype(self.layout.dbu)

    def scale_bar(self, layer, x, y, length, height, text_height, halo=None):
        self.box(layer, pya.DBox(x, y, x + length, y + height))
        for tick in (x, x + length / 2, x + length):
            self.box(layer, pya.DBox(tick - height / 4, y, tick + height / 4, y + 3 * height))
        self.text(layer, "%g um" % length, x + length + text_height * 0.6, y, text_height, halo,
                  align="left", valign="bottom")

    def save(self, png, area, width):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("grid-show-ruler", "false"), ("text-visible", "false")):
            view.set_config(key, value)
        view.clear_layers()
        for source, fill, frame, line_width, dither, transparent in self.styles:
            node = pya.LayerPropertiesNode()
            node.source = source
            node.fill_color = fill
            node.frame_color = frame
            node.width = line_width
            node.dither_pattern = dither
            node.transparent = transparent
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(width * area.height() / area.width()))
        view.save_image_with_options(png, width, height, 0, 2, 0, area, False)
