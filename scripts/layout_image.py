#!/usr/bin/env python3
"""Picture of a placed or routed layout for the README, drawn from its DEF."""

import argparse
import array
import re
import sys

import klayout.db as db
import klayout.lay as lay

from checks.layout import CheckError, kind, read_masters

# Standard cells by instance prefix, with their colours; the rest (clock tree, repair) is grey.
UNIT_GROUPS = [
    (("u_rx_parser",), "receive parsers", "#e377c2"),
    (("u_frame_match.",), "frame match", "#d62728"),
    (("u_frame_merge.",), "frame merge", "#ff7f0e"),
    (("u_page_allocator.",), "page allocator", "#808000"),
    (("u_rx_buffer.",), "receive buffer", "#1f77b4"),
    (("u_rx_reader.",), "reader", "#17becf"),
    (("u_host_",), "host crossings", "#9467bd"),
    (("u_tx_ingest.",), "ingest", "#8c564b"),
    (("u_staging_buffer.",), "staging logic", "#2ca02c"),
    (("u_tx_fragmenter",), "fragmenters", "#f0b323"),
    (("u_statistics.", "u_control_", "u_register_ring.", "u_clock_reset."), "statistics, control", "#393b79"),
]
OTHER_CELLS = ("clock tree, repair", "#a0a0a0")
DIE_COLOUR = "#f4f4f4"

# Macro groups by instance prefix
MACRO_GROUPS = [
    ("u_rx_buffer.", "receive banks"),
    ("u_staging_buffer.", "staging banks"),
    ("u_frame_merge.", "context\nregister files"),
    ("u_host_", "host\ncrossing\nregister\nfiles"),
    ("u_statistics.", "statistics\nRAM"),
]
MACRO_FILL = "#b8b8b8"
MACRO_FRAME = "#303030"

# Unit regions by name, as the floorplan makes them
REGION_LABELS = {
    "match": "frame match",
    "staging": "staging logic",
    "merge": "merge",
    "reader": "reader",
    "ingest": "ingest",
    "fragmenters": "fragmenters",
}
REGION_FRAME = "#000000"

# Pin groups by name pattern; pins of one group that lie close together make one bar.
PIN_GROUPS = [
    (r"usb[01]_rx_", "USB4 receive"),
    (r"usb0_tx_", "USB4 0 transmit"),
    (r"usb1_tx_", "USB4 1 transmit"),
    (r"host_rx_", "host receive"),
    (r"host_tx_", "host transmit"),
    (r"scan_in|scan_out", "scan"),
    (r"ring_|_clk$|_rst_n$|scan_en|test_mode", "ring, clocks, resets, test"),
]
PIN_COLOUR = "#202020"
BAR_GAP_UM = 10.0

# Sizes in um; the std_font glyph is 0.6 by 0.8 of its magnification.
MACRO_TEXT = 7.0
REGION_TEXT = 6.0
PIN_TEXT = 6.0
PIN_SPACING = 0.6
BAR_WIDTH = 3.0
MARGIN = 16.0
HALO = 0.8
LEGEND_TEXT = 6.0
LEGEND_ROWS = 3


def statements(lines):
    """DEF statements of one section, each up to its semicolon."""
    buffer = []
    for line in lines:
        if line.startswith("END "):
            return
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path, masters):
    die = None
    regions = {}
    macros = []
    cells = []
    pins = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                die = db.DBox(*numbers[:4])
            elif words[0] == "REGIONS":
                for statement in statements(lines):
                    name = statement.split()[1]
                    corners = [db.DPoint(float(x) / dbu, float(y) / dbu)
                               for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)]
                    boxes = [db.DBox(corners[index], corners[index + 1]) for index in range(0, len(corners), 2)]
                    regions[name] = boxes
            elif words[0] == "COMPONENTS":
                for statement in statements(lines):
                    fields = statement.split()
                    name = fields[1].replace("\\", "")
                    master = masters.get(fields[2])
                    if master is None:
                        sys.exit(f"{name} is a {fields[2]}, which no given LEF defines "
                                 "(the standard-cell LEFs are needed too)")
                    sort = kind(master)
                    if sort in ("tap", "fill"):
                        continue
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if place is None:
                        sys.exit(f"{name} is not placed")
                    x, y = float(place.group(1)) / dbu, float(place.group(2)) / dbu
                    width, height = master["width"], master["height"]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    box = db.DBox(x, y, x + width, y + height)
                    if sort == "macro":
                        macros.append((name, box))
                    else:
                        cells.append((name, box))
            elif words[0] == "PINS":
                for statement in statements(lines):
                    if "+ USE POWER" in statement or "+ USE GROUND" in statement:
                        continue
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
                    pins.append((statement.split()[1], float(place.group(1)) / dbu, float(place.group(2)) / dbu))
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if die is None:
        sys.exit(f"no DIEAREA in {path}")
    return die, regions, macros, cells, pins


def unit_of(name):
    """Index of the cell's unit group, or the number of groups for the clock tree and repair."""
    for index, (prefixes, label, colour) in enumerate(UNIT_GROUPS):
        if name.startswith(prefixes):
            return index
    return len(UNIT_GROUPS)


def rgb(colour):
    return [int(colour[index:index + 2], 16) for index in (1, 3, 5)]


def placement_image(cells, die, view_box, width, height):
    """The cells as a raster of one sample a pixel: each pixel mixes the colours of the units
    in it by area and fades to the die colour with the share of its area that cells cover."""
    pixel_width = view_box.width() / width
    pixel_height = view_box.height() / height
    colours = [rgb(colour) for _, _, colour in UNIT_GROUPS] + [rgb(OTHER_CELLS[1])]
    covered = array.array("d", bytes(8 * width * height))
    sums = [array.array("d", bytes(8 * width * height)) for _ in range(3)]

    # Cell area and colour by pixel
    for name, box in cells:
        red, green, blue = colours[unit_of(name)]
        left = (box.left - view_box.left) / pixel_width
        right = (box.right - view_box.left) / pixel_width
        bottom = (box.bottom - view_box.bottom) / pixel_height
        top = (box.top - view_box.bottom) / pixel_height
        for row in range(max(int(bottom), 0), min(int(top) + 1, height)):
            rows = min(top, row + 1) - max(bottom, row)
            if rows <= 0:
                continue
            for column in range(max(int(left), 0), min(int(right) + 1, width)):
                share = rows * (min(right, column + 1) - max(left, column))
                if share <= 0:
                    continue
                index = row * width + column
                covered[index] += share
                sums[0][index] += share * red
                sums[1][index] += share * green
                sums[2][index] += share * blue

    # Pixels, white outside the die
    background = rgb(DIE_COLOUR)
    channels = [array.array("d", [255.0]) * (width * height) for _ in range(3)]
    columns = range(max(int((die.left - view_box.left) / pixel_width), 0),
                    min(int((die.right - view_box.left) / pixel_width) + 1, width))
    for row in range(max(int((die.bottom - view_box.bottom) / pixel_height), 0),
                     min(int((die.top - view_box.bottom) / pixel_height) + 1, height)):
        for column in columns:
            index = row * width + column
            share = min(covered[index], 1.0)
            for channel in range(3):
                mixed = sums[channel][index] / covered[index] if covered[index] else 0.0
                channels[channel][index] = background[channel] * (1.0 - share) + mixed * share
    image = lay.Image(width, height, db.DCplxTrans(), list(channels[0]), list(channels[1]), list(channels[2]))
    image.pixel_width = pixel_width
    image.pixel_height = pixel_height
    image.trans = db.DCplxTrans(view_box.left, view_box.bottom)
    image.min_value = 0.0
    image.max_value = 255.0
    return image


def edge_of(die, x, y):
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


def pin_bars(die, pins):
    """Bars along the die edges, one for each run of close pins of a group."""
    runs = {}
    for name, x, y in pins:
        for pattern, label in PIN_GROUPS:
            if re.search(pattern, name):
                break
        else:
            sys.exit(f"pin {name} belongs to no pin group")
        edge = edge_of(die, x, y)
        along = y if edge in ("west", "east") else x
        runs.setdefault((label, edge), []).append(along)
    bars = []
    for (label, edge), positions in runs.items():
        positions.sort()
        start = previous = positions[0]
        for position in positions[1:] + [None]:
            if position is None or position - previous > BAR_GAP_UM:
                bars.append((label, edge, start, previous))
                if position is not None:
                    start = position
            if position is not None:
                previous = position
    return bars


def text_region(text, size, layout_dbu):
    """Polygons of a text, one line under another, centred, with its box at the origin."""
    generator = db.TextGenerator.default_generator()
    lines = text.split("\n")
    step = size * 0.95
    result = db.Region()
    widths = [generator.text(line, layout_dbu, size).bbox().width() for line in lines]
    widest = max(widths)
    for index, (line, width) in enumerate(zip(lines, widths)):
        shift = db.Trans((widest - width) // 2, round((len(lines) - 1 - index) * step / layout_dbu))
        result += generator.text(line, layout_dbu, size).transformed(shift)
    return result


class Labels:
    """Places labels where they overlap no other label, macro or pin bar, and as little
    of the soft obstacles (unit regions) as they can."""

    def __init__(self, layout_dbu, obstacles, bounds):
        self.dbu = layout_dbu
        self.taken = list(obstacles)
        self.soft = []
        self.bounds = bounds
        self.placed = []

    def fits(self, box):
        if not (self.bounds.contains(box.p1) and self.bounds.contains(box.p2)):
            return False
        return not any(box.overlaps(other) for other in self.taken)

    def overlap(self, box):
        return sum((box & other).area() for other in self.soft if box.overlaps(other))

    def place(self, text, size, candidates, rotate=False, spacing=0.3):
        shape = text_region(text, size, self.dbu)
        if rotate:
            shape = shape.transformed(db.Trans(db.Trans.R90))
        box = shape.bbox().to_dtype(self.dbu)
        pad = size * spacing
        best = None
        for order, centre in enumerate(candidates):
            offset = db.DVector(centre.x - box.center().x, centre.y - box.center().y)
            moved = box.moved(offset).enlarged(pad, pad)
            if not self.fits(moved):
                continue
            key = (round(self.overlap(moved)), order)
            if best is None or key < best[0]:
                best = (key, moved, offset)
        if best is None:
            sys.exit(f"no free place for the label {text!r}")
        _, moved, offset = best
        self.taken.append(moved)
        self.placed.append(shape.moved(db.Vector(round(offset.x / self.dbu), round(offset.y / self.dbu))))
        return moved


def around(box, width, height, gap):
    """Label centres inside a box where the label fits, then along its four sides, nearest first."""
    points = []
    if width + 2 * gap <= box.width() and height + 2 * gap <= box.height():
        points.append(box.center())
    beside = []
    for distance in (gap, gap + 3, gap + 6):
        x = box.left - width / 2
        while x <= box.right + width / 2:
            beside.append(db.DPoint(x, box.top + distance + height / 2))
            beside.append(db.DPoint(x, box.bottom - distance - height / 2))
            x += 1.0
        y = box.bottom - height / 2
        while y <= box.top + height / 2:
            beside.append(db.DPoint(box.left - distance - width / 2, y))
            beside.append(db.DPoint(box.right + distance + width / 2, y))
            y += 1.0
    centre = box.center()
    beside.sort(key=lambda point: point.distance(centre))
    return points + beside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF of the macros and of the standard cells (repeat)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=720, help="picture width in pixels")
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef)
        die, regions, macros, cells, pins = read_def(args.def_path, masters)
    except CheckError as error:
        sys.exit(str(error))
    if not macros:
        sys.exit("no macro of the given LEFs in the DEF")
    if not cells:
        sys.exit("no standard cell placed in the DEF")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    styles = []

    def layer(name, fill, frame, width=1, pattern=0):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, name, fill, frame, width, pattern))
        return top.shapes(index)

    # Die outline over the placement picture
    layer("die", "#000000", "#000000", 2, 1).insert(die)

    # Unit regions
    region_shapes = layer("regions", REGION_FRAME, REGION_FRAME, 2, 1)
    for boxes in regions.values():
        for box in boxes:
            region_shapes.insert(box)

    # Macros by group
    grouped = {}
    for name, box in macros:
        for prefix, label in MACRO_GROUPS:
            if name.startswith(prefix):
                grouped.setdefault(label, []).append(box)
                break
        else:
            sys.exit(f"macro {name} belongs to no macro group")
    macro_shapes = layer("macros", "#ffffff", "#ffffff", 0)
    hatch_shapes = layer("macro hatch", MACRO_FILL, MACRO_FRAME, 2, 5)
    for name, box in macros:
        macro_shapes.insert(box)
        hatch_shapes.insert(box)

    # Pin bars outside the die edges
    bars = []
    bar_shapes = layer("pins", PIN_COLOUR, PIN_COLOUR)
    for label, edge, start, end in pin_bars(die, pins):
        low, high = start - 0.5, end + 0.5
        if edge == "west":
            bar = db.DBox(die.left - BAR_WIDTH, low, die.left, high)
        elif edge == "east":
            bar = db.DBox(die.right, low, die.right + BAR_WIDTH, high)
        elif edge == "south":
            bar = db.DBox(low, die.bottom - BAR_WIDTH, high, die.bottom)
        else:
            bar = db.DBox(low, die.top, high, die.top + BAR_WIDTH)
        bar_shapes.insert(bar)
        bars.append((label, edge, bar))

    # Labels
    bounds = die.enlarged(MARGIN, MARGIN)
    macro_boxes = [box for _, box in macros]
    labels = Labels(layout.dbu, macro_boxes + [bar for _, _, bar in bars], bounds)
    gap = 1.5

    # Pin labels first, in the margin beside their bars, one for each group at its longest bar.
    # The scan pins stand below their chains' ends, spread along the south edge.
    longest = {}
    for label, edge, bar in bars:
        if label not in longest or bar.width() + bar.height() > longest[label][2].width() + longest[label][2].height():
            longest[label] = (label, edge, bar)
    for label, edge, bar in sorted(longest.values(), key=lambda item: (item[1], item[2].center().x + item[2].center().y)):
        shape = text_region(label, PIN_TEXT, layout.dbu)
        height = shape.bbox().height() * layout.dbu + 2 * (0.8 + PIN_SPACING * PIN_TEXT)
        if edge in ("west", "east"):
            x = bar.left - height / 2 if edge == "west" else bar.right + height / 2
            candidates = [db.DPoint(x, bar.center().y + shift / 2) for shift in range(-160, 161)]
            labels.place(label, PIN_TEXT, sorted(candidates, key=lambda p: abs(p.y - bar.center().y)), True,
                         PIN_SPACING)
        else:
            y = bar.bottom - height / 2 if edge == "south" else bar.top + height / 2
            candidates = [db.DPoint(bar.center().x + shift / 2, y) for shift in range(-160, 161)]
            labels.place(label, PIN_TEXT, sorted(candidates, key=lambda p: abs(p.x - bar.center().x)), False,
                         PIN_SPACING)

    # Unit regions, inside their own box where the label fits
    for name, boxes in regions.items():
        text = REGION_LABELS.get(name, name)
        shape = text_region(text, REGION_TEXT, layout.dbu).bbox().to_dtype(layout.dbu)
        labels.place(text, REGION_TEXT, around(boxes[0], shape.width(), shape.height(), gap))
        labels.soft.extend(boxes)

    # Macro groups, inside their own row where the label fits, else beside it
    for prefix, label in MACRO_GROUPS:
        boxes = grouped.get(label)
        if not boxes:
            continue
        group_box = db.DBox()
        for box in boxes:
            group_box += box
        labels.taken = [other for other in labels.taken if other not in boxes]
        shape = text_region(label, MACRO_TEXT, layout.dbu).bbox().to_dtype(layout.dbu)
        labels.place(label, MACRO_TEXT, around(group_box, shape.width(), shape.height(), gap))
        labels.taken.extend(boxes)

    # Legend under the picture, in columns as wide as their longest entry
    view_box = db.DBox(die)
    for box in labels.taken:
        view_box += box
    entries = [(label, colour) for _, label, colour in UNIT_GROUPS] + [OTHER_CELLS]
    swatch = LEGEND_TEXT * 0.8
    step = LEGEND_TEXT * 1.5
    x = view_box.left + 2.0
    legend = []
    for first in range(0, len(entries), LEGEND_ROWS):
        right = x
        for row, (label, colour) in enumerate(entries[first:first + LEGEND_ROWS]):
            y = view_box.bottom - 2.0 - (row + 1) * step
            layer(label, colour, colour, 1).insert(db.DBox(x, y, x + swatch, y + swatch))
            shape = text_region(label, LEGEND_TEXT, layout.dbu)
            corner = shape.bbox().to_dtype(layout.dbu).p1
            shape.move(db.Vector(round((x + swatch * 1.6 - corner.x) / layout.dbu),
                                 round((y - corner.y) / layout.dbu)))
            legend.append(shape)
            right = max(right, shape.bbox().to_dtype(layout.dbu).right)
        x = right + LEGEND_TEXT * 2
    for shape in legend:
        view_box += shape.bbox().to_dtype(layout.dbu)

    # Labels in black on a white halo, so that they read over the cells
    halo_shapes = layer("label halo", "#ffffff", "#ffffff", 0)
    text_shapes = layer("labels", "#000000", "#000000", 0)
    halo = round(HALO / layout.dbu)
    for shape in labels.placed:
        halo_shapes.insert(shape.sized(halo))
        text_shapes.insert(shape)
    for shape in legend:
        text_shapes.insert(shape)

    # The picture ends a little beyond the die, its pin bars, labels and legend.
    view_box = view_box.enlarged(1.0, 1.0)
    height = round(args.width * view_box.height() / view_box.width())

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, name, fill, frame, width, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.name = name
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.insert_image(placement_image(cells, die, view_box, args.width, height))
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, view_box, False)


if __name__ == "__main__":
    main()
