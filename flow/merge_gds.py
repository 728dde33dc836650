import os
import re
import sys

import pya

errors = 0


def error(message):
    global errors
    errors += 1
    print("[ERROR] " + message)


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def engine_layer(layout, key, layers):
    if key not in layers:
        layers[key] = layout.layer(pya.LayerInfo(*key))
    return layers[key]


def own_layers(layout, cell):
    return dict((layer_key(layout, index), cell.shapes(index)) for index in layout.layer_indexes()
                if not cell.shapes(index).is_empty())


def texts(shapes):
    return sorted(str(shape.text) for shape in shapes.each() if shape.is_text())


def instance_keys(cell, mapping=None):
    keys = []
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        if mapping is not None:
            array.cell_index = mapping.get(instance.cell_index, -1)
        keys.append(str(array))
    return sorted(keys)


# Shapes are compared as merged polygons and as counts, so that a copy holding every shape twice differs.
def same_structure(engine, target, layout, cell, mapping):
    mine = own_layers(engine, target)
    theirs = own_layers(layout, cell)
    if sorted(mine) != sorted(theirs):
        return False
    for key, shapes in mine.items():
        other = theirs[key]
        if shapes.size() != other.size() or texts(shapes) != texts(other):
            return False
        if not (pya.Region(shapes) ^ pya.Region(other)).is_empty():
            return False
    return instance_keys(target) == instance_keys(cell, mapping)


def fill(engine, target, layout, cell, mapping, layers, properties):
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            target.copy(cell, index, engine_layer(engine, layer_key(layout, index), layers))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        if instance.prop_id:
            if instance.prop_id not in properties:
                properties[instance.prop_id] = engine.properties_id(layout.properties_array(instance.prop_id))
            target.insert(array, properties[instance.prop_id])
        else:
            target.insert(array)


def flat_counts(layout, index, memo):
    if index not in memo:
        cell = layout.cell(index)
        counts = {}
        for layer in layout.layer_indexes():
            if not cell.shapes(layer).is_empty():
                key = layer_key(layout, layer)
                counts[key] = counts.get(key, 0) + cell.shapes(layer).size()
        placed = {}
        for instance in cell.each_inst():
            placed[instance.cell_index] = placed.get(instance.cell_index, 0) + instance.cell_inst.size()
        for child, times in placed.items():
            for key, count in flat_counts(layout, child, memo).items():
                counts[key] = counts.get(key, 0) + count * times
        memo[index] = counts
    return memo[index]


# in_def, design_name, in_files, tech_file and out_file come from klayout -rd
if globals().get("seal_file"):
    error("no seal ring is merged here: " + seal_file)
    sys.exit(1)

# top DEF
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
if globals().get("layer_map"):
    options.lefdef_config.map_file = layer_map

# KLayout looks for the technology's LEF files from the DEF's real folder, links resolved. A partition LEF that it
# misses becomes an empty macro, and a mirrored partition then lands at its unmirrored origin, so it stops here.
folder = os.path.dirname(os.path.realpath(in_def))
for lef in options.lefdef_config.lef_files:
    if not os.path.isfile(os.path.join(folder, lef)):
        error("LEF %s is not found from %s, the folder of %s" % (lef, folder, in_def))
if errors:
    sys.exit(1)
engine = pya.Layout()
engine.read(in_def, options)
top = engine.cell(design_name)
if top is None:
    error("%s holds no cell %s" % (in_def, design_name))
    sys.exit(1)

# KLayout names the cell of every via it reads from a DEF with VIA_, and the DEF's fill goes into a cell of its own;
# both are kept, as def2stream.py keeps them. The LEF macros are emptied, to be filled from the GDS files.
origin = {}
variants = {}
for cell in engine.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        origin[cell.name] = in_def
        variants[cell.name] = [cell]
    else:
        cell.clear()
layers = dict((layer_key(engine, index), index) for index in engine.layer_indexes())

# Each file's structures in turn, children first. A name seen before maps onto the structure already there, which
# must be drawn the same; a via that differs is kept apart under a new name, since every DEF names its own vias.
# Anything else that differs stops the merge.
sources = []
for path in in_files.split():
    layout = pya.Layout()
    layout.read(path)
    print("[INFO] %s: %d structures" % (path, len(list(layout.each_cell()))))
    if layout.dbu != engine.dbu:
        error("%s has a database unit of %g um, the DEF %g um" % (path, layout.dbu, engine.dbu))
        continue
    tag = layout.top_cells()[0].name if len(layout.top_cells()) == 1 else os.path.basename(path).split(".")[0]
    mapping = {}
    properties = {}
    created = shared = apart = 0
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        target = engine.cell(cell.name)
        if target is None or cell.name not in origin:
            if target is None:
                target = engine.create_cell(cell.name)
            fill(engine, target, layout, cell, mapping, layers, properties)
            origin[cell.name] = path
            variants[cell.name] = [target]
            created += 1
        else:
            match = next((other for other in variants[cell.name]
                          if same_structure(engine, other, layout, cell, mapping)), None)
            if match:
                target = match
                shared += 1
            elif cell.name.startswith("VIA_"):
                target = engine.create_cell(engine.unique_cell_name("%s_%s" % (cell.name, tag)))
                print("[WARNING] %s of %s differs from the one of %s, kept apart as %s" %
                      (cell.name, path, origin[cell.name], target.name))
                fill(engine, target, layout, cell, mapping, layers, properties)
                variants[cell.name].append(target)
                origin[target.name] = path
                variants[target.name] = [target]
                apart += 1
            else:
                error("%s of %s differs from the one of %s" % (cell.name, path, origin[cell.name]))
        mapping[index] = target.cell_index()
    print("[INFO] %s: %d structures added, %d shared, %d kept apart" % (path, created, shared, apart))
    sources.append((path, layout, mapping))

if errors:
    print("[ERROR] the merge stopped on %d structures, %s not written" % (errors, out_file))
    sys.exit(1)

# drop what the design does not place
used = set(top.called_cells()) | {top.cell_index()}
engine.delete_cells([index for index in range(engine.cells()) if engine.cell(index) and index not in used])
for cell in engine.each_cell():
    cell.ghost_cell = False

# every placed tree holds as many shapes as its source
memo = {}
for path, layout, mapping in sources:
    source_memo = {}
    for cell in layout.top_cells():
        index = mapping.get(cell.cell_index())
        if index not in used:
            continue
        expected = flat_counts(layout, cell.cell_index(), source_memo)
        found = flat_counts(engine, index, memo)
        if found != expected:
            error("%s holds %d shapes, %s %d" % (engine.cell(index).name, sum(found.values()), path,
                                                  sum(expected.values())))
        elif len(layout.top_cells()) == 1:
            print("[INFO] %s: %d shapes in its tree, as in %s" % (cell.name, sum(found.values()), path))

# empty and orphan cells, as def2stream.py reports them
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")
for cell in engine.each_cell():
    if cell.is_empty():
        if allow_empty and re.match(allow_empty, cell.name):
            print("[WARNING] LEF Cell '%s' ignored. Matches GDS_ALLOW_EMPTY." % cell.name)
        else:
            error("LEF Cell '%s' has no matching GDS/OAS cell. Cell will be empty." % cell.name)
for cell in engine.top_cells():
    if cell.cell_index() != top.cell_index():
        error("Found orphan cell '%s'" % cell.name)

if errors:
    print("[ERROR] %d errors, %s not written" % (errors, out_file))
    sys.exit(1)
engine.write(out_file)
print("[INFO] %s: %d structures" % (out_file, len(list(engine.each_cell()))))
