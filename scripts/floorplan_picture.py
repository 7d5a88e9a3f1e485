import argparse
import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

# UNITS
# The first pattern that matches an instance name gives its unit.
UNITS = [
    ("host ports", r"g_host\[\d\]\.", "#4477dd"),
    ("walkers", r"g_walker\[\d\]\.", "#33aa55"),
    ("pointer cache", r"u_lookup\.u_pointer_cache\.", "#ee8833"),
    ("lookup, walk cache", r"u_lookup\.", "#ee3377"),
    ("node store", r"u_node_store\.", "#8855cc"),
    ("command engine", r"u_command_engine\.", "#aa2222"),
    ("allocator", r"u_allocator\.", "#ddcc22"),
    ("ownership", r"u_ownership\.", "#22bbbb"),
    ("release tracker", r"u_release_tracker\.", "#886644"),
    ("APB, configuration, resets",
     r"(u_apb_registers|u_config_sync|u_apb_reset|u_core_reset)\.|(init_count|quiet_count|ports_open)\b",
     "#99aa44"),
]
CLOCK_TREE = ("clock tree", r"clkbuf_|clkload|delaybuf_", "#111111")
OTHER = ("other (wide-net buffers, ties)", None, "#aaaaaa")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
DATABASE_HEADER = b"EHTABDAN"

# Nets wider than this do not carry a unit to their cells.
FANOUT_LIMIT = 24

MACRO_NAMES = [
    (r"u_node_store\.g_bank\[(\d)\]", "node store bank {}"),
    (r"u_ownership\.own_bank\[(\d)\]", "ownership {}"),
    (r"u_ownership\.tags", "shared tags"),
    (r"u_lookup\.g_way\[(\d)\]", "walk-cache way {}"),
    (r"u_allocator\.bitmap", "allocator bitmap"),
]

PORT_GROUPS = [
    (r"h(\d)_", "host {}"),
    (r"fm_", "fabric manager"),
    (r"(core|apb)_(clk|rst_n)$|scan_(en|mode)$", "clocks, resets, scan control"),
    (r"apb_", "APB"),
    (r"scan_(in|out)\b", "scan in, out"),
]

# Sizes in microns
MACRO_TEXT = 2.8
PORT_TEXT = 3.4
LEGEND_TEXT = 3.0
MARGIN = 24.0
LEGEND_COLUMNS = 3
LEGEND_ROW = 5.0


def short_name(patterns, name):
    for pattern, label in patterns:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def unit_by_name(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def clean(name):
    return name.replace("\\", "")


# UNIT ASSIGNMENT
# Synthesis flattened the design, so most logic cells carry yosys names
# (_012345_) and only flops, macros and a few named wires keep their
# hierarchy. Those seed the units, and every other cell takes the unit most
# common among its neighbours on narrow nets, nearest seeds first.
def assign_units(block):
    cells = []
    unit = {}
    how = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getName().startswith(PHYSICAL_ONLY):
            continue
        name = clean(inst.getName())
        if not master.isBlock():
            cells.append(inst)
        if re.match(CLOCK_TREE[1], name):
            how[name] = "clock tree"
            continue
        index = unit_by_name(name)
        if index is not None:
            unit[name] = index
            how[name] = "instance name"

    neighbours = collections.defaultdict(set)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName().startswith("clknet"):
            continue
        members = [clean(iterm.getInst().getName()) for iterm in net.getITerms()]
        members = [name for name in members if how.get(name) != "clock tree"]
        if len(members) > FANOUT_LIMIT + 1:
            continue
        index = unit_by_name(clean(net.getName()))
        if index is not None:
            for iterm in net.getITerms():
                name = clean(iterm.getInst().getName())
                if iterm.isOutputSignal() and name not in how:
                    unit[name] = index
                    how[name] = "net name"
        for name in members:
            neighbours[name].update(members)

    waiting = [clean(inst.getName()) for inst in cells if clean(inst.getName()) not in how]
    while waiting:
        found = {}
        for name in waiting:
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = min(votes, key=lambda index: (-votes[index], index))
        if not found:
            break
        for name, index in found.items():
            unit[name] = index
            how[name] = "connectivity"
        waiting = [name for name in waiting if name not in found]
    return cells, unit, how


# DRAWING
class Picture:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.styles = []
        self.layers = {}
        self.font = kdb.TextGenerator.default_generator()

    def layer(self, key, fill, frame=None):
        self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        self.styles.append((self.layers[key], fill, frame or fill))

    def box(self, key, x0, y0, x1, y1):
        self.top.shapes(self.layers[key]).insert(kdb.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def outline(self, key, x0, y0, x1, y1, line):
        self.box(key, x0, y0, x1, y0 + line)
        self.box(key, x0, y1 - line, x1, y1)
        self.box(key, x0, y0, x0 + line, y1)
        self.box(key, x1 - line, y0, x1, y1)

    def glyphs(self, string, height):
        return self.font.text(string.upper(), self.layout.dbu, height / self.font.dheight())

    def text_width(self, string, height):
        return self.glyphs(string, height).bbox().width() * self.layout.dbu

    def text(self, string, x, y, height, align="left", rotate=False):
        glyphs = self.glyphs(string, height)
        extent = glyphs.bbox()
        dx = {"left": 0, "centre": extent.width() / 2, "right": extent.width()}[align]
        centre = kdb.ICplxTrans(kdb.Vector(int(-extent.left - dx), int(-extent.bottom - extent.height() / 2)))
        turn = kdb.ICplxTrans(1.0, 90 if rotate else 0, False, 0, 0)
        place = kdb.ICplxTrans(kdb.Vector(int(x / self.layout.dbu), int(y / self.layout.dbu)))
        self.top.shapes(self.layers["text"]).insert(glyphs.transformed(place * turn * centre))

    def draw(self, keys, box, width, height, oversampling):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        index = view.show_layout(self.layout.dup(), False)
        view.max_hier()
        view.clear_layers()
        for key in keys:
            layer, fill, frame = self.styles[list(self.layers).index(key)]
            info = self.layout.get_info(layer)
            node = klay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        return view.get_pixels_with_options(width, height, 0, oversampling, 0, box)

    # Anti-aliasing the cells would triple the file, so the cells are drawn
    # without it and the outlines and text are patched in from a smooth
    # drawing of their own.
    def save(self, path, box, width, overlay):
        height = int(round(width * box.height() / box.width()))
        pixels = self.draw(list(self.layers), box, width, height, 1)
        smooth = self.draw(overlay, box, width, height, 3)
        blank = klay.PixelBuffer(width, height)
        blank.fill(0xffffffff)
        pixels.patch(blank.diff(smooth))
        pixels.write_png(path)
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    # read_db aborts the whole process on a file that is not a database, so
    # the file header is checked first.
    if not os.path.isfile(arguments.database):
        sys.exit(f"{arguments.database}: no such database")
    with open(arguments.database, "rb") as handle:
        if handle.read(len(DATABASE_HEADER)) != DATABASE_HEADER:
            sys.exit(f"{arguments.database}: not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit(f"{arguments.database}: no block")
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        sys.exit(f"{arguments.database}: no macro")

    cells, unit, how = assign_units(block)
    picture = Picture()
    groups = UNITS + [CLOCK_TREE, OTHER]
    for index, (_, _, colour) in enumerate(groups):
        picture.layer(index, colour)
    picture.layer("core", "#999999")
    picture.layer("die", "#000000")
    picture.layer("macro", "#eeeeee", "#333333")
    picture.layer("pin edge", "#dd0000")
    picture.layer("port", "#000000")
    picture.layer("text", "#000000")

    # OUTLINES
    die = block.getDieArea()
    core = block.getCoreArea()
    left, bottom, right, top = die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu
    picture.outline("die", left, bottom, right, top, 0.5)
    picture.outline("core", core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu, 0.2)

    # STANDARD CELLS
    counts = collections.Counter()
    methods = collections.Counter()
    for inst in cells:
        name = clean(inst.getName())
        methods[how.get(name, "unassigned")] += 1
        if how.get(name) == "clock tree":
            index = len(UNITS)
        else:
            index = unit.get(name, len(UNITS) + 1)
        counts[index] += 1
        box = inst.getBBox()
        picture.box(index, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)

    # MACROS
    # The pin edge is the macro side nearest the mean of its signal pins.
    unnamed = []
    for inst in macros:
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
        picture.box("macro", x0, y0, x1, y1)
        pins = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                pins.append((x / dbu, y / dbu))
        if pins:
            x = sum(point[0] for point in pins) / len(pins)
            y = sum(point[1] for point in pins) / len(pins)
            side = min([(x - x0, "W"), (x1 - x, "E"), (y - y0, "S"), (y1 - y, "N")])[1]
            band = 1.2
            edge = {"W": (x0, y0, x0 + band, y1), "E": (x1 - band, y0, x1, y1),
                    "S": (x0, y0, x1, y0 + band), "N": (x0, y1 - band, x1, y1)}[side]
            picture.box("pin edge", *edge)
        label = short_name(MACRO_NAMES, clean(inst.getName()))
        if label is None:
            unnamed.append(clean(inst.getName()))
            label = clean(inst.getName())
        tall = (y1 - y0) > 1.5 * (x1 - x0)
        picture.text(label, (x0 + x1) / 2, (y0 + y1) / 2, MACRO_TEXT, align="centre", rotate=tall)

    # PORTS
    spans = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = short_name(PORT_GROUPS, bterm.getName()) or bterm.getName()
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
            side = min([(x - left, "W"), (right - x, "E"), (y - bottom, "S"), (top - y, "N")])[1]
            spans[(side, group)].append(x if side in "NS" else y)

    # Narrow groups take the rows nearest the edge. A label along the north
    # or south edge needs its own width clear of the other labels in its row.
    taken = collections.defaultdict(list)
    for (side, group), places in sorted(spans.items(), key=lambda item: (max(item[1]) - min(item[1]), item[0])):
        low, high = min(places), max(places)
        middle = (low + high) / 2
        reach = picture.text_width(group, PORT_TEXT) / 2 + 3 if side in "NS" else 0
        extent = (min(low, middle - reach), max(high, middle + reach))
        row = 0
        while any(extent[0] < other[1] and other[0] < extent[1] for other in taken[(side, row)]):
            row += 1
        taken[(side, row)].append(extent)
        offset = 2.5 + 7.0 * row
        for place in places:
            tick = {"W": (left - 1.5, place - 0.15, left, place + 0.15),
                    "E": (right, place - 0.15, right + 1.5, place + 0.15),
                    "S": (place - 0.15, bottom - 1.5, place + 0.15, bottom),
                    "N": (place - 0.15, top, place + 0.15, top + 1.5)}[side]
            picture.box("port", *tick)
        if side == "W":
            picture.box("port", left - offset - 0.4, low, left - offset, high)
            picture.text(group, left - offset - 1.5, middle, PORT_TEXT, align="right")
        elif side == "E":
            picture.box("port", right + offset, low, right + offset + 0.4, high)
            picture.text(group, right + offset + 1.5, middle, PORT_TEXT)
        elif side == "S":
            picture.box("port", low, bottom - offset - 0.4, high, bottom - offset)
            picture.text(group, middle, bottom - offset - 3.5, PORT_TEXT, align="centre")
        else:
            picture.box("port", low, top + offset, high, top + offset + 0.4)
            picture.text(group, middle, top + offset + 3.5, PORT_TEXT, align="centre")
    south_rows = 1 + max((row for side, row in taken if side == "S"), default=-1)
    north_rows = 1 + max((row for side, row in taken if side == "N"), default=-1)

    # LEGEND
    total = len(cells)
    entries = [(index, f"{label} {100.0 * counts[index] / total:.1f}%") for index, (label, _, _) in enumerate(groups)]
    entries += [("macro", "SRAM macro"), ("pin edge", "macro pin edge")]
    legend_top = bottom - 2.5 - 7.0 * south_rows - 4.0
    picture.text(f"standard cells by unit, share of {total} cells", left, legend_top, LEGEND_TEXT)
    column_width = (right - left) / LEGEND_COLUMNS
    rows = (len(entries) + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS
    for position, (key, label) in enumerate(entries):
        x = left + column_width * (position // rows)
        y = legend_top - LEGEND_ROW * (1 + position % rows)
        picture.box(key, x, y - 1.3, x + 2.6, y + 1.3)
        picture.text(label, x + 4.5, y, LEGEND_TEXT)
    legend_bottom = legend_top - LEGEND_ROW * rows - 3.0

    if os.path.exists(arguments.png):
        os.remove(arguments.png)
    view_box = kdb.DBox(left - MARGIN, legend_bottom, right + MARGIN, top + 2.5 + 7.0 * north_rows + 2.0)
    height = picture.save(arguments.png, view_box, arguments.width,
                          overlay=("core", "die", "macro", "pin edge", "port", "text"))
    if not os.path.isfile(arguments.png):
        sys.exit(f"{arguments.png} was not written")

    for index, (label, _, _) in enumerate(groups):
        print(f"UNIT {label}: {counts[index]} cells, {100.0 * counts[index] / total:.2f}%")
    for method in ("instance name", "net name", "connectivity", "clock tree", "unassigned"):
        print(f"BY {method}: {methods[method]} cells, {100.0 * methods[method] / total:.2f}%")
    if unnamed:
        print(f"MACROS without a short name: {', '.join(unnamed)}")
    print(f"PICTURE {arguments.png}: {arguments.width} x {height} pixels, {total} cells, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
