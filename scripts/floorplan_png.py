"""Floorplan picture of a database for the README: the outline and notch, the macros by name, the cells by unit."""
# Run as: openroad -python -no_init -exit scripts/floorplan_png.py DATABASE PICTURE
import argparse
import collections
import os
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as lay
import odb

# unit, instance prefix, its ports, colour
UNITS = [
    ("lane 0", "u_lane0.", (), 0x1f5fb4),
    ("lane 1", "u_lane1.", (), 0x5ab4f0),
    ("crossbar", "u_xbar.", (), 0xd62728),
    ("sequencer", "u_sequencer.", (), 0x8a4fc8),
    ("twiddle", "u_twiddle.", (), 0xf070c0),
    ("exchange out", "u_exch_tx.", ("exch_out_",), 0xff8a10),
    ("exchange in", "u_exch_rx.", ("exch_in_", "exch_ready"), 0xb8a000),
    ("stream in", "u_stream_in.", ("brick_in_",), 0x2ca02c),
    ("stream out", "u_stream_out.", ("result_out_",), 0x10b0a0),
    ("registers", "u_regs.", ("axil_",), 0x8c564b),
    ("spare cells", "spare_", (), 0x000000),
]
GREY = len(UNITS)
GREY_COLOUR = 0xa8a8a8
GREY_PREFIXES = ("clkbuf", "clkload", "delaybuf", "clock_slew_buffer", "cfg_clk_delay", "port_clock_delay",
                 "hold", "place", "rebuffer", "input", "output", "wire", "split", "scan_", "u_core_reset.",
                 "u_cfg_reset.")

# Nets with more loads than this are controls (resets, enables, scan_en) and would carry a unit's colour
# across the block.
FANOUT_LIMIT = 24


def unit_of_name(name):
    for index, (_, prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    if name.startswith(GREY_PREFIXES):
        return GREY
    return None


def read_cells(block):
    cells = []
    index_of = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        index_of[inst.getName()] = len(cells)
        box = inst.getBBox()
        cells.append((unit_of_name(inst.getName()), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return cells, index_of


def read_nets(block, index_of):
    nets = []
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        drivers = []
        loads = []
        for iterm in net.getITerms():
            member = index_of.get(iterm.getInst().getName())
            if member is None:
                continue
            if iterm.isOutputSignal():
                drivers.append(member)
            elif iterm.isInputSignal():
                loads.append(member)
        if drivers and loads and len(loads) <= FANOUT_LIMIT:
            nets.append((unit_of_name(net.getName()), drivers, loads))
    return nets


# Synthesis flattens the design, so only the flops, the clock gates and some nets keep their unit's name. An
# unnamed gate takes the unit of the logic that it drives, one layer at a time back from the flops, since a
# module's gates sit in front of its own registers. Gates that reach no named flop take the unit of what
# drives them. Clock tree and repair buffers pass a unit on but are drawn grey.
def spread_units(cells, nets):
    units = [unit if unit != GREY else None for unit, *_ in cells]
    for net_unit, drivers, _ in nets:
        if net_unit not in (None, GREY):
            for driver in drivers:
                if units[driver] is None:
                    units[driver] = net_unit

    for backward in (True, False):
        while True:
            votes = collections.defaultdict(collections.Counter)
            for _, drivers, loads in nets:
                sources, targets = (loads, drivers) if backward else (drivers + loads, drivers + loads)
                found = [units[member] for member in sources if units[member] is not None]
                if not found:
                    continue
                for member in targets:
                    if units[member] is None:
                        votes[member].update(found)
            if not votes:
                break
            for member, count in votes.items():
                units[member] = count.most_common(1)[0][0]
    return [GREY if cell[0] == GREY else unit for cell, unit in zip(cells, units)]


# Names in the picture's own font, about 3 um a line
LINE = 3.4


def label(top, layer, text, x, y, centred=False):
    shape = kdb.DText(text, kdb.DTrans(x, y))
    shape.halign = 1 if centred else 0
    shape.valign = 1
    top.shapes(layer).insert(shape)


# A macro is about 17 um wide, so its name breaks before each dot and before its RAM number.
def name_lines(name):
    return name.replace(".", "\n.").replace("_ram", "\n_ram").split("\n")


# The picture names its generator in a PNG text chunk, placed right after the header chunk.
def note_generator(path):
    with open(path, "rb") as picture:
        data = picture.read()
    body = b"Software\0scripts/floorplan_png.py"
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 12 + 13
    with open(path, "wb") as picture:
        picture.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--size", type=int, default=760)
    parser.add_argument("--title", help="legend heading, the block's name by default")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        sys.exit(f"FAIL: no database {args.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    cells, index_of = read_cells(block)
    named = sum(1 for cell in cells if cell[0] is not None)
    units = spread_units(cells, read_nets(block, index_of))

    # layers, drawn in this order
    # The layout keeps the database's units, so boxes go across unchanged.
    layout = kdb.Layout()
    layout.dbu = scale
    top = layout.create_cell("floorplan")
    colours = [colour for _, _, _, colour in UNITS] + [GREY_COLOUR]
    styles = [("core", 0xeef0f4, 0xeef0f4, False)]
    styles += [(f"unit{index}", colour, colour, False) for index, colour in enumerate(colours)]
    styles += [("other", 0xd8d8d8, 0xd8d8d8, False), ("macro", 0xf4ecd4, 0x202020, False),
               ("macro_pins", 0x404040, 0x404040, False), ("pin", 0x000000, 0x000000, False),
               ("outline", 0x000000, 0x000000, True), ("text", 0x000000, 0x000000, False)]
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _, _) in enumerate(styles)}

    # outline and notch
    # The notch is the placement blockage that the floorplan leaves for the router.
    die = block.getDieArea()
    outline = kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    notch = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        notch = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        outline -= kdb.Region(notch)
    top.shapes(layers["outline"]).insert(outline)
    for row in block.getRows():
        box = row.getBBox()
        top.shapes(layers["core"]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # standard cells
    counts = collections.Counter()
    for unit, (_, *box) in zip(units, cells):
        counts[unit] += 1
        layer = layers["other"] if unit is None else layers[f"unit{unit}"]
        top.shapes(layer).insert(kdb.Box(*box))

    # macros, with their pin edge
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        top.shapes(layers["macro"]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        if pins:
            edge = kdb.Box(min(pin.xMin() for pin in pins), min(pin.yMin() for pin in pins),
                           max(pin.xMax() for pin in pins), max(pin.yMax() for pin in pins))
            top.shapes(layers["macro_pins"]).insert(edge.enlarged(round(0.4 / scale), 0))
        lines = name_lines(inst.getName())
        middle_x = (box.xMin() + box.xMax()) / 2 * scale
        middle_y = (box.yMin() + box.yMax()) / 2 * scale + LINE * (len(lines) - 1) / 2
        for number, line in enumerate(lines):
            label(top, layers["text"], line, middle_x, middle_y - LINE * number, centred=True)

    # block pins
    # A pin is far smaller than a pixel, so each is drawn as a tick outside the edge, in its interface's colour.
    tick = round(2.5 / scale)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        outside = kdb.Region(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()).enlarged(tick, tick)) - outline
        layer = layers["pin"]
        for index, (_, _, ports, _) in enumerate(UNITS):
            if bterm.getName().startswith(ports):
                layer = layers[f"unit{index}"]
        top.shapes(layer).insert(outside)

    # legend, in the notch
    if notch is not None:
        x = notch.left * scale + 6
        y = notch.top * scale - 6
        label(top, layers["text"], args.title or block.getName(), x, y)
        bar_east = notch.right * scale - 8
        top.shapes(layers["pin"]).insert(kdb.DBox(bar_east - 20, y + 0.6, bar_east, y + 1.4))
        label(top, layers["text"], "20 um", bar_east - 10, y - 2, centred=True)
        y -= 7
        for index, (name, _, _, _) in enumerate(UNITS + [("clock tree, repair", "", (), GREY_COLOUR)]):
            top.shapes(layers[f"unit{index}"]).insert(kdb.DBox(x, y - 1.5, x + 3, y + 1.5))
            label(top, layers["text"], name, x + 5, y)
            y -= LINE + 1.4
        top.shapes(layers["pin"]).insert(kdb.DBox(x, y - 1.5, x + 3, y + 1.5))
        label(top, layers["text"], "clock, reset and scan pins", x + 5, y)
        label(top, layers["text"], "notch for the router", x, notch.bottom * scale + 4)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "2")
    cellview = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "floorplan"
    for number, (name, fill, frame, hollow) in enumerate(styles):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{cellview + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if hollow else 0
        node.transparent = hollow
        node.width = {"outline": 2, "macro": 2, "text": 0}.get(name, 1)
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.picture, args.size, args.size)
    note_generator(args.picture)

    total = len(cells)
    print(f"{total} standard cells, {named} of them named by unit or as clock tree and repair")
    for index, (name, _, _, _) in enumerate(UNITS):
        print(f"  {name:<14} {counts[index]:6d}")
    print(f"  {'clock, repair':<14} {counts[GREY]:6d}")
    print(f"  {'no unit':<14} {counts[None]:6d}")
    print(f"wrote {args.picture} from {args.database}")


if __name__ == "__main__":
    main()
