"""Draw the placed block as a floorplan picture.

Standard cells are coloured by the unit that owns them, the nine SRAM macros are drawn with their
short names, and a legend lists the units. Fill, tap and decap cells are left out. A cell with a
generated name takes the unit that most of its fanout belongs to, so the logic cones are coloured
with their flops, or else the unit of its drivers (port and scan chain buffers). Cells left without
a unit are drawn grey.
"""

import argparse
import array
import collections
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

# instance name prefix, legend name, colour
UNITS = [
    ("dispatch.g_window[0].", "class window 0", 0x4363D8),
    ("dispatch.g_window[1].", "class window 1", 0x42D4F4),
    ("dispatch.g_window[2].", "class window 2", 0x3CB44B),
    ("dispatch.g_window[3].", "class window 3", 0xBFEF45),
    ("dispatch.u_queue_state.", "queue state", 0xF58231),
    ("dispatch.u_head_bank.", "queue state", None),
    ("dispatch.u_reservation.", "reservation unit", 0xF032E6),
    ("dispatch.u_arbiter.", "transmit arbiter", 0xDCBEFF),
    ("dispatch.u_tracker.", "retransmit tracker", 0xE6194B),
    ("dispatch.u_rt", "retransmit tracker", None),
    ("store.", "descriptor store", 0x9A6324),
    ("intake.", "descriptor intake", 0xFABED4),
    ("grants.", "grant issuer", 0x911EB4),
    ("receiver.", "control receiver", 0x469990),
    ("transmitter.", "control transmitter", 0xAAFFC3),
    ("settings.", "configuration, time base", 0x808000),
    ("timer.", "configuration, time base", None),
    ("core_reset.", "core reset", 0xFFFFFF),
    ("bus.", "receive bus pipeline", 0xFFE119),
]
UNATTRIBUTED = ("logic without a unit", 0x5A5A5A)
MACRO = ("SRAM macro", 0xC8C8C8)
BACKGROUND = 0x1B1B1B
OUTLINE = 0x909090
TEXT = 0xF0F0F0
MACRO_TEXT = 0x000000
LEFT_OUT = ("FILLER", "DECAP", "TAPCELL")

# the scan chain and its enable run across units, so they say nothing of a cell's owner
SCAN_PINS = {"SI", "SE"}


def unit_of(name):
    name = name.replace("\\", "")
    for prefix, unit, _ in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"] and macro:
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    outputs[macro].add(pin)
    return sizes, outputs, blocks


PLACEMENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path, outputs):
    units_per_micron = 1000
    die = None
    cells = {}
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    section = None
    net = []

    def close_net():
        drivers = [inst for inst, pin in net if inst in cells and pin in outputs[cells[inst][0]]]
        for inst, pin in net:
            if inst == "PIN" or inst in drivers:
                continue
            fanin[inst].extend(drivers)
            if pin not in SCAN_PINS:
                for driver in drivers:
                    fanout[driver].append(inst)
        net.clear()

    with open(path) as def_file:
        for line in def_file:
            words = line.split(None, 2)
            if not words:
                continue
            if words[0] == "UNITS":
                units_per_micron = int(line.split()[3])
            elif words[0] == "DIEAREA":
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = db.Box(*numbers[:4])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                if section == "NETS":
                    close_net()
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = PLACEMENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "NETS" and words[0] in ("-", "("):
                if words[0] == "-":
                    close_net()
                net.extend(CONNECTION.findall(line.split("+")[0]))
    if die is None or not cells:
        raise SystemExit(f"{path}: no die area or no placed components")
    return units_per_micron, die, cells, fanout, fanin


def attribute(cells, graphs):
    # the nearest named cells decide first, so each pass reaches one logic level further
    owner = {name: unit_of(name) for name in cells}
    for graph in graphs:
        pending = {name for name, unit in owner.items() if unit is None and name in graph}
        while pending:
            found = {}
            for name in pending:
                votes = collections.Counter(owner[other] for other in graph[name] if owner.get(other))
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            owner.update(found)
            pending -= found.keys()
    return owner


def box_of(cell, sizes, units_per_micron):
    master, x, y, orient = cell
    width, height = (round(size * units_per_micron) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def macro_label(name):
    # store.desc0.ram -> desc0, dispatch.u_rt0.ram -> rt0
    short = name.replace("\\", "").split(".")[-2]
    return short.removeprefix("u_")


def text_region(text, height, units_per_micron):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, 1.0 / units_per_micron, height / generator.dheight())


def build_layout(micron, die, cells, owner, sizes, blocks, legend):
    layout = db.Layout()
    layout.dbu = 1.0 / micron
    top = layout.create_cell("karaj_cce")
    layer = {unit: layout.layer(index, 0) for index, (unit, _) in enumerate(legend)}
    layer["outline"] = layout.layer(100, 0)
    layer["text"] = layout.layer(101, 0)
    layer["macro text"] = layout.layer(102, 0)

    # cells and macros
    counts = collections.Counter()
    for name, cell in cells.items():
        box = box_of(cell, sizes, micron)
        if cell[0] in blocks:
            unit = MACRO[0]
            label = text_region(macro_label(name), 3.6, micron)
            label.transform(db.ICplxTrans(1.0, 90, False, 0, 0))
            label.move(box.center() - label.bbox().center())
            top.shapes(layer["macro text"]).insert(label)
        else:
            unit = owner[name] or UNATTRIBUTED[0]
        top.shapes(layer[unit]).insert(box)
        counts[unit] += 1
    top.shapes(layer["outline"]).insert(db.Region(die) - db.Region(die).sized(-micron // 2))

    # legend, right of the die
    pitch = die.height() // len(legend)
    left = die.right + 8 * micron
    for row, (unit, _) in enumerate(legend):
        bottom = die.top - (row + 1) * pitch + pitch // 4
        top.shapes(layer[unit]).insert(db.Box(left, bottom, left + 5 * micron, bottom + 5 * micron))
        text = text_region(unit, 4.0, micron)
        text.move(left + 8 * micron, bottom + micron // 2)
        top.shapes(layer["text"]).insert(text)
    return layout, top, layer, counts


def render(layout, top, layer, legend, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#%06x" % BACKGROUND)
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = dict(legend)
    colours.update({"outline": OUTLINE, "text": TEXT, "macro text": MACRO_TEXT})
    for name, index in layer.items():
        info = layout.get_info(index)
        node = lay.LayerProperties()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = round(3 / layout.dbu)
    area = top.bbox().enlarged(margin, margin).to_dtype(layout.dbu)
    height = round(width * area.height() / area.width())
    pixels = view.get_pixels_with_options(width, height, 1, 2, 0, area)
    return width, height, array.array("I", pixels.to_bytes())


def write_png(path, width, height, pixels):
    # 256 colours keep the file small. The few blends beyond them take the nearest palette colour.
    counts = collections.Counter(pixel & 0xFFFFFF for pixel in pixels)
    palette = [colour for colour, _ in counts.most_common(256)]
    index = {colour: number for number, colour in enumerate(palette)}

    def rgb(colour):
        return bytes(((colour >> 16) & 255, (colour >> 8) & 255, colour & 255))

    for colour in counts:
        if colour not in index:
            index[colour] = min(index.values(), key=lambda number: sum(
                (a - b) ** 2 for a, b in zip(rgb(palette[number]), rgb(colour))))
    rows = b"".join(
        b"\0" + bytes(index[pixel & 0xFFFFFF] for pixel in pixels[row * width:(row + 1) * width])
        for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", b"".join(rgb(colour) for colour in palette)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, outputs, blocks = read_lefs(args.lef)
    units_per_micron, die, cells, fanout, fanin = read_def(args.def_file, outputs)
    cells = {name: cell for name, cell in cells.items() if not cell[0].startswith(LEFT_OUT)}
    missing = {cell[0] for cell in cells.values()} - sizes.keys()
    if missing:
        raise SystemExit("no LEF size for " + " ".join(sorted(missing)))
    owner = attribute(cells, [fanout, fanin])

    legend = [(unit, colour) for _, unit, colour in UNITS if colour is not None]
    legend += [UNATTRIBUTED, MACRO]
    layout, top, layer, counts = build_layout(units_per_micron, die, cells, owner, sizes, blocks, legend)
    width, height, pixels = render(layout, top, layer, legend, args.width)
    write_png(args.out, width, height, pixels)

    for unit, _ in legend:
        print("%-26s %6d" % (unit, counts[unit]))
    print("wrote %s, %d x %d pixels" % (args.out, width, height))


if __name__ == "__main__":
    main()
