import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db

# ASAP7 GDS layers (the platform's KLayout layer map)
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DIEAREA = (235, 0)

# Straps are told from signal wires by width: no signal wire in these layouts is wider than 34 nm, and the narrowest
# strap is 120 nm. M1 holds only the rails, since signals are routed from M2.
STRAP_WIDTH = 0.1

BACKGROUND = (16, 18, 22)
SUPPLY = (95, 100, 110)
PARTITION_WIRES = (135, 180, 205)
TOP_WIRES = (250, 190, 90)
TOP_STRAPS = (120, 200, 130)
MACRO_COLOURS = {"fakeram_256x128": (45, 95, 215), "fakeram_256x64": (215, 70, 50),
                 "fakeregfile_128x64": (165, 80, 205)}
OUTLINE = (200, 200, 200)

# Each layer group blends in eight steps of opacity, which keeps the picture near 200 kB; the routing's fine grain
# made it four times that at full depth.
ALPHA_STEPS = 8


def fail(message):
    print("picture: " + message, file=sys.stderr)
    sys.exit(1)


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def own_region(layout, cell, layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(index)
    shapes.max_depth = 0
    return db.Region(shapes)


def macro_size(path):
    text = open(path).read()
    found = re.search(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)
    if not found:
        fail("no MACRO with a SIZE in " + path)
    return found.group(1), (float(found.group(2)), float(found.group(3)))


def split(region, width):
    signal = db.Region()
    supply = db.Region()
    for polygon in region.each():
        box = polygon.bbox()
        (supply if min(box.width(), box.height()) >= width else signal).insert(polygon)
    return signal, supply


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--partition", action="append", default=[], metavar="CELL=GDS")
parser.add_argument("--macro-lef", action="append", default=[])
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

partitions = []
for item in args.partition:
    name, _, path = item.partition("=")
    if not name or not path:
        fail("partition " + item + " is not CELL=GDS")
    partitions.append((name, path))
if not partitions:
    fail("no partition given")
for path in [args.top] + [path for _, path in partitions] + args.macro_lef:
    if not os.path.isfile(path):
        fail("cannot read " + path)

# merge: each partition's own GDS takes the place of whatever the top holds under its name
engine = read_layout(args.top)
if len(engine.top_cells()) != 1:
    fail("%s has %d top cells" % (args.top, len(engine.top_cells())))
top = engine.top_cell()
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for name, path in partitions:
    if engine.cell(name) is None:
        fail("%s holds no cell %s" % (top.name, name))
    layout = read_layout(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [name]:
        fail("%s has top cells %s, not %s" % (path, " ".join(names), name))
    before = shape_count(engine, engine.cell(name))
    engine.read(path, options)
    print("picture: %s from %s, %d shapes of its own (the top's copy had %d)" %
          (name, path, shape_count(engine, engine.cell(name)), before))

places = dict((name, []) for name, _ in partitions)
for instance in top.each_inst():
    if instance.cell.name in places:
        places[instance.cell.name].extend(instance.cell_inst.each_cplx_trans())
for name, _ in partitions:
    if not places[name]:
        fail("%s places no %s" % (top.name, name))
    print("picture: %s placed %d times" % (name, len(places[name])))

# macro outlines from the LEF, since the macros' cells have no layout
outline = engine.layer(db.LayerInfo("macro outline"))
sizes = dict(macro_size(path) for path in args.macro_lef)
macros = []
for cell in engine.each_cell():
    if cell.name in sizes:
        cell.shapes(outline).insert(db.DBox(0, 0, *sizes[cell.name]))
        macros.append(cell.name)
    elif cell.bbox().empty():
        fail("cell %s has no layout and no LEF size" % cell.name)
for name in sizes:
    if name not in macros:
        fail("no cell %s in the merged layout" % name)
macro_regions = dict((name, db.Region()) for name in macros)
for item in db.RecursiveShapeIterator(engine, top, outline).each():
    macro_regions[item.cell().name].insert(item.shape().polygon.transformed(item.trans()))

# wiring and supply of the partitions, as placed
strap = int(round(STRAP_WIDTH / engine.dbu))
partition_wires = []
partition_supply = []
for metal, number in METALS.items():
    if metal == "M7":
        continue
    region = db.Region()
    for name, _ in partitions:
        shapes = own_region(engine, engine.cell(name), number)
        if shapes.is_empty():
            fail("%s has no %s (%d/0)" % (name, metal, number))
        for trans in places[name]:
            region += shapes.transformed(trans)
    if metal == "M1":
        partition_supply.append(("partitions' M1 rails", region))
        continue
    signal, supply = split(region, strap)
    partition_wires.append(("partitions' " + metal, signal))
    if metal in ("M5", "M6"):
        partition_supply.append(("partitions' %s straps" % metal, supply))

# the top's own wiring and supply
top_wires = []
top_supply = []
top_straps = []
for metal, number in METALS.items():
    region = own_region(engine, top, number)
    if region.is_empty():
        fail("%s has no %s (%d/0) of its own" % (top.name, metal, number))
    if metal == "M1":
        top_supply.append(("top's M1 rails", region))
        continue
    signal, supply = split(region, strap)
    top_wires.append(("top's " + metal, signal))
    if metal == "M7":
        top_straps.append(("top's M7 straps", supply))
    elif metal in ("M5", "M6"):
        top_supply.append(("top's %s straps" % metal, supply))

# outlines, one pixel wide
die = top.bbox()
pixel = (die.width() + args.width - 1) // args.width
columns = (die.width() + pixel - 1) // pixel
rows = (die.height() + pixel - 1) // pixel
frames = db.Region()
for name, _ in partitions:
    area = own_region(engine, engine.cell(name), *DIEAREA)
    if area.is_empty():
        fail("%s has no outline (%d/%d)" % ((name,) + DIEAREA))
    for trans in places[name]:
        box = area.transformed(trans)
        frames += box - box.sized(-pixel)
edge = db.Region(die)

# groups drawn in order: colour, opacity, and the share of a pixel covered at full colour
groups = [
    ("supply", partition_supply + top_supply, SUPPLY, 0.55, 0.3),
    ("partitions' wiring", partition_wires, PARTITION_WIRES, 0.75, 0.9),
    ("top's wiring", top_wires, TOP_WIRES, 0.95, 0.5),
    ("top's straps", top_straps, TOP_STRAPS, 0.3, 1.0),
]
for name in macros:
    groups.append((name, [(name, macro_regions[name])], MACRO_COLOURS.get(name, (150, 150, 150)), 1.0, 1.0))
groups.append(("outlines", [("partition outlines", frames), ("die outline", edge - edge.sized(-pixel))],
               OUTLINE, 1.0, 1.0))

# raster
red = [[float(BACKGROUND[0])] * columns for _ in range(rows)]
green = [[float(BACKGROUND[1])] * columns for _ in range(rows)]
blue = [[float(BACKGROUND[2])] * columns for _ in range(rows)]
step = db.Vector(pixel, pixel)
for _, layers, colour, opacity, share in groups:
    cover = [[0.0] * columns for _ in range(rows)]
    for label, region in layers:
        layer_cover = region.rasterize(die.p1, step, step, columns, rows)
        drawn = 0
        for y in range(rows):
            line = layer_cover[y]
            total = cover[y]
            for x in range(columns):
                if line[x] > 0:
                    total[x] += line[x]
                    drawn += 1
        if drawn == 0:
            fail("nothing drawn on " + label)
        print("picture: %-24s %7d pixels" % (label, drawn))
    full = share * pixel * pixel
    for y in range(rows):
        total = cover[y]
        r, g, b = red[y], green[y], blue[y]
        for x in range(columns):
            if total[x] > 0:
                alpha = round(min(1.0, total[x] / full) * opacity * ALPHA_STEPS) / ALPHA_STEPS
                r[x] += (colour[0] - r[x]) * alpha
                g[x] += (colour[1] - g[x]) * alpha
                b[x] += (colour[2] - b[x]) * alpha

# rows of pixels, north first, as PNG
raw = bytearray()
for y in reversed(range(rows)):
    raw.append(0)
    for x in range(columns):
        raw += bytes((int(red[y][x] + 0.5), int(green[y][x] + 0.5), int(blue[y][x] + 0.5)))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


note = "%s routed, the partitions' GDS in place (%s); made by flow/picture_engine.py" % (
    top.name, ", ".join(name for name, _ in partitions))
os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"tEXt", b"Description\x00" + note.encode()))
    handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
    handle.write(chunk(b"IEND", b""))
print("picture: %s, %d x %d pixels of %.3f um" % (args.png, columns, rows, pixel * engine.dbu))
