import argparse
import os
import sys

import klayout.db as db

SHOWN = 10
GDS_HEADER = b"\x00\x06\x00\x02"


def fail(message):
    print("gds cells: " + message)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail("cannot read %s: no such file" % path)
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            fail("cannot read %s: not a GDS file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as problem:
        fail("cannot read %s: %s" % (path, str(problem).splitlines()[0]))
    return layout


def layers(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        count = sum(1 for _ in cell.begin_shapes_rec(index).each())
        if count:
            info = layout.get_info(index)
            found["%d/%d" % (info.layer, info.datatype)] = index, count
    return found


def shape_count(found):
    return sum(count for _, count in found.values())


# the tree's shapes and labels on one layer, in the library's database unit
def drawing(cell, index, scale):
    region = db.Region(cell.begin_shapes_rec(index)).transformed(scale)
    labels = sorted(str(item.shape().text.transformed(scale * item.trans()))
                    for item in cell.begin_shapes_rec(index).each() if item.shape().is_text())
    return region, labels


def drawn_otherwise(layout, cell, reference_layout, reference, index, reference_index):
    region, labels = drawing(cell, index, db.ICplxTrans(layout.dbu / reference_layout.dbu))
    reference_region, reference_labels = drawing(reference, reference_index, db.ICplxTrans())
    return labels != reference_labels or not (region ^ reference_region).is_empty()


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--library", nargs="+", required=True)
args = parser.parse_args()

library = {}
for path in args.library:
    layout = read(path)
    for cell in layout.each_cell():
        library[cell.name] = layout, cell
layout = read(args.gds)
names = [cell.name for cell in layout.each_cell()]
shared = sorted(name for name in names if name in library)
size = os.path.getsize(args.gds)
summary = "%s, %d structures, %d library cells, %d bytes" % (args.gds, len(names), len(shared), size)
if not shared:
    fail(summary + ": FAIL, no library cell")

# a cell differs by its shape count on a layer or by any area or label that only one of the two draws
differ = []
for name in shared:
    cell = layout.cell(name)
    source, reference = library[name]
    mine = layers(layout, cell)
    theirs = layers(source, reference)
    keys = sorted(set(mine) | set(theirs))
    otherwise = [key for key in keys if mine.get(key, (0, 0))[1] != theirs.get(key, (0, 0))[1] or
                 drawn_otherwise(layout, cell, source, reference, mine[key][0], theirs[key][0])]
    if otherwise:
        line = "%s: %d shapes, library %d" % (name, shape_count(mine), shape_count(theirs))
        if shape_count(mine) == shape_count(theirs):
            line += ", otherwise on " + " ".join(otherwise)
        differ.append(line)

if differ:
    print("gds cells: %s: FAIL, %d library %s from the platform's" %
          (summary, len(differ), "cell differs" if len(differ) == 1 else "cells differ"))
    for line in differ[:SHOWN]:
        print("  " + line)
    if len(differ) > SHOWN:
        print("  and %d more" % (len(differ) - SHOWN))
    sys.exit(1)
print("gds cells: %s: pass, every library cell as the platform draws it" % summary)
