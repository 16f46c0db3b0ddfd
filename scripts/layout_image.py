#!/usr/bin/env python3
"""Floorplan picture of a placed or routed layout for the README, drawn from its DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from checks.layout import read_masters

# Macro groups by instance prefix, with their colours (fill, frame)
MACRO_GROUPS = [
    ("u_rx_buffer.", "receive banks", "#9ec5e8", "#1f4e79"),
    ("u_staging_buffer.", "staging banks", "#a8d5a2", "#2e6b28"),
    ("u_frame_merge.", "context\nregister files", "#f6c28b", "#9c5a0e"),
    ("u_host_", "host\ncrossing\nregister\nfiles", "#cdb4e0", "#5b2c83"),
    ("u_statistics.", "statistics\nRAM", "#eba6a6", "#8b1e1e"),
]

# Unit regions by name, as the floorplan makes them
REGION_LABELS = {
    "match": "frame match",
    "staging": "staging logic",
    "merge": "merge",
    "reader": "reader",
    "ingest": "ingest",
    "fragmenters": "fragmenters",
}
REGION_FILL = "#fff1b8"
REGION_FRAME = "#b89b2e"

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


def read_def(path, macro_sizes):
    die = None
    regions = {}
    macros = []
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
                    master = fields[2]
                    if master not in macro_sizes:
                        continue
                    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    x, y = float(place.group(1)) / dbu, float(place.group(2)) / dbu
                    width, height = macro_sizes[master]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((fields[1].replace("\\", ""), db.DBox(x, y, x + width, y + height)))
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
    return die, regions, macros, pins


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
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros (repeat)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    args = parser.parse_args()

    macro_sizes = {name: (master["width"], master["height"]) for name, master in read_masters(args.lef).items()
                   if master["class"].startswith("BLOCK")}
    die, regions, macros, pins = read_def(args.def_path, macro_sizes)
    if not macros:
        sys.exit("no macro of the given LEFs in the DEF")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(name, fill, frame, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, name, fill, frame, width))
        return top.shapes(index)

    # Die
    layer("die", "#f4f4f4", "#000000", 2).insert(die)

    # Unit regions
    region_shapes = layer("regions", REGION_FILL, REGION_FRAME)
    for boxes in regions.values():
        for box in boxes:
            region_shapes.insert(box)

    # Macros by group
    grouped = {}
    for name, box in macros:
        for prefix, label, fill, frame in MACRO_GROUPS:
            if name.startswith(prefix):
                grouped.setdefault(label, []).append(box)
                break
        else:
            sys.exit(f"macro {name} belongs to no macro group")
    for prefix, label, fill, frame in MACRO_GROUPS:
        shapes = layer(label, fill, frame, 2)
        for box in grouped.get(label, []):
            shapes.insert(box)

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
    for prefix, label, fill, frame in MACRO_GROUPS:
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

    text_shapes = layer("labels", "#000000", "#000000", 0)
    for shape in labels.placed:
        text_shapes.insert(shape)

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, name, fill, frame, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.name = name
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # The picture ends a little beyond the die, its pin bars and labels.
    view_box = db.DBox(die)
    for box in labels.taken:
        view_box += box
    view_box = view_box.enlarged(1.0, 1.0)
    height = round(args.width * view_box.height() / view_box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, view_box, False)


if __name__ == "__main__":
    main()
