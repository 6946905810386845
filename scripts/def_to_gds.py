import collections
import os
import re
import sys

import pya


def fail(message):
    sys.stderr.write("def_to_gds: error: " + message + "\n")
    sys.exit(1)


def words(name):
    return os.environ.get(name, "").split()


def_path = os.environ.get("DEF", "")
out_path = os.environ.get("OUT", "")
top_name = os.environ.get("TOP", "")
lef_paths = [os.path.abspath(path) for path in words("LEFS")]
gds_paths = [os.path.abspath(path) for path in words("GDS_IN")]
no_layout = set(words("NO_LAYOUT"))
for name in ("DEF", "OUT", "TOP", "LEFS", "GDS_IN"):
    if not os.environ.get(name, "").strip():
        fail(name + " is not set")
for path in [def_path] + lef_paths + gds_paths:
    if not os.path.isfile(path):
        fail("no file " + path)

# kit GDS layers
metal = {"M1": 19, "M2": 20, "Pad": 96}
metal.update({"M%d" % level: 10 * level for level in range(3, 10)})
cuts = {"V0": 18, "V1": 21}
cuts.update({"V%d" % level: 10 * level + 5 for level in range(2, 10)})
drawn, pin = 0, 251
die_area = (235, 0)
boundary = (100, 0)

lines = []
for name, number in sorted(metal.items()) + sorted(cuts.items()):
    lines.append("%s : %d/%d" % (name, number, drawn))
    lines.append("%s.PIN : %d/%d" % (name, number, pin))
    lines.append("%s.LABEL : %d/%d" % (name, number, pin))
    lines.append("%s.FILL : %d/%d" % (name, number, drawn))
lines.append("OUTLINE : %d/%d" % die_area)

# DEF reader
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lef_paths
config.read_lef_with_def = False
# every master comes in as an empty cell, to be filled from GDS_IN below
config.macro_resolution_mode = 2
config.layer_map = pya.LayerMap.from_string("\n".join(lines))
config.create_other_layers = True
# the kit's cells are drawn on a 0.25 nm grid, finer than the DEF's units
config.dbu = 0.00025
config.via_cellname_prefix = top_name + "_"
config.produce_routing = True
config.routing_suffix = ""
config.produce_special_routing = True
config.special_routing_suffix = ""
config.produce_via_geometry = True
config.via_geometry_suffix = ""
config.produce_pins = True
config.pins_suffix = ".PIN"
config.produce_labels = True
config.labels_suffix = ".LABEL"
config.produce_fills = True
config.fills_suffix = ".FILL"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_lef_pins = False
config.produce_lef_labels = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.net_property_name = None
config.instance_property_name = None
config.pin_property_name = None
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)
if not layout.has_cell(top_name):
    fail("the DEF holds no design " + top_name)
top = layout.cell(top_name)
print("def_to_gds: read %s, %d cells under %s" % (def_path, top.child_cells(), top_name))

# unmapped objects would be dropped from the stream
unmapped = [layout.get_info(index).name for index in layout.layer_indexes() if layout.get_info(index).layer < 0]
if unmapped:
    fail("the DEF has shapes on layers with no GDS number: " + " ".join(sorted(unmapped)))

# masters that the GDS files must fill
masters = {cell.name: cell for cell in layout.each_cell() if cell.is_ghost_cell()}
uses = collections.Counter()
for instance in top.each_inst():
    uses[instance.cell.name] += instance.size()

# GDS sources, by their top cells
sources = {}
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-9:
        fail("%s has a unit of %g um, not %g um" % (path, library.dbu, layout.dbu))
    for cell in library.top_cells():
        if cell.name in sources:
            fail("%s holds %s, which %s holds too" % (path, cell.name, sources[cell.name][0]))
        sources[cell.name] = (path, library, cell)


def copy_tree(source, target, copied, layers):
    target.copy_shapes(source, layers)
    for instance in source.each_inst():
        child = instance.cell
        if child.cell_index() not in copied:
            if child.name in masters:
                copied[child.cell_index()] = masters[child.name].cell_index()
            else:
                fresh = layout.create_cell(layout.unique_cell_name(child.name))
                copied[child.cell_index()] = fresh.cell_index()
                copy_tree(child, fresh, copied, layers)
        array = instance.cell_inst.dup()
        array.cell_index = copied[child.cell_index()]
        target.insert(array)


missing, blank = [], []
copied_by_library = {}
for name in sorted(masters):
    cell = masters[name]
    if name in sources:
        path, library, source = sources[name]
        if path not in copied_by_library:
            layers = pya.LayerMapping()
            layers.create_full(layout, library)
            copied_by_library[path] = ({}, layers)
        copied, layers = copied_by_library[path]
        cell.ghost_cell = False
        copy_tree(source, cell, copied, layers)
    elif name in no_layout:
        cell.ghost_cell = False
        blank.append(name)
    else:
        missing.append(name)
for name in blank:
    print("def_to_gds: no layout for %s (%d instances), streamed as an empty cell" % (name, uses[name]))
if missing:
    fail("no GDS file holds %s" % " ".join("%s (%d instances)" % (name, uses[name]) for name in missing))

# a master's drawn outline must be its LEF size
sizes, macro = {}, None
for path in lef_paths:
    with open(path) as lef:
        for line in lef:
            tokens = line.split()
            if tokens[:1] == ["MACRO"]:
                macro = tokens[1]
            elif tokens[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = pya.DBox(0, 0, float(tokens[1]), float(tokens[3]))
            elif tokens[:1] == ["ORIGIN"] and macro is not None and (float(tokens[1]), float(tokens[2])) != (0.0, 0.0):
                fail("macro %s in %s has an origin, which this stream does not follow" % (macro, path))
outlined = 0
for name, cell in sorted(masters.items()):
    for outline in (die_area, boundary):
        box = cell.dbbox_per_layer(layout.layer(*outline))
        if not box.empty():
            if name not in sizes or box != sizes[name]:
                fail("%s is drawn %s on %d/%d, but its LEF gives %s" % (name, box, outline[0], outline[1], sizes.get(name)))
            outlined += 1
            break
print("def_to_gds: %d of %d masters have an outline as large as their LEF" % (outlined, len(masters)))

if [cell.name for cell in layout.top_cells()] != [top_name]:
    fail("the stream has top cells " + " ".join(cell.name for cell in layout.top_cells()))


def count(layer):
    shapes = pya.RecursiveShapeIterator(layout, top, layout.layer(layer, drawn))
    shapes.unselect_cells([cell.cell_index() for cell in masters.values()])
    total = 0
    while not shapes.at_end():
        if shapes.shape().area() > 0:
            total += 1
        shapes.next()
    return total


# cuts that the DEF places
def lef_vias(path):
    vias, name, layer = {}, None, None
    with open(path) as lef:
        for line in lef:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "VIA" and name is None and len(tokens) >= 2 and tokens[-1] != ";":
                name, layer = tokens[1], None
                vias[name] = collections.Counter()
            elif name is not None and tokens[0] == "END" and tokens[1:2] == [name]:
                name = None
            elif name is not None and tokens[0] == "LAYER":
                layer = tokens[1]
            elif name is not None and tokens[0] in ("RECT", "POLYGON") and layer in cuts:
                vias[name][layer] += 1
            elif name is not None and tokens[0] == "VIARULE":
                fail("via %s in %s is generated, which this count does not follow" % (name, path))
    return vias


def statements(path, section):
    inside, statement = False, []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = re.match(r"\s*%s\s+\d+\s*;" % section, line) is not None
                continue
            if re.match(r"\s*END\s+%s\b" % section, line):
                return
            for token in line.split():
                if token == ";":
                    yield statement
                    statement = []
                else:
                    statement.append(token)


vias = {}
for path in lef_paths:
    vias.update(lef_vias(path))
for statement in statements(def_path, "VIAS"):
    name, fields = statement[1], collections.Counter()
    if "PATTERN" in statement:
        fail("via %s has a cut pattern, which this count does not follow" % name)
    if "VIARULE" in statement:
        cut = statement[statement.index("LAYERS") + 2]
        rows, columns = 1, 1
        if "ROWCOL" in statement:
            at = statement.index("ROWCOL")
            rows, columns = int(statement[at + 1]), int(statement[at + 2])
        fields[cut] = rows * columns
    else:
        for at, token in enumerate(statement):
            if token in ("RECT", "POLYGON") and statement[at + 1] in cuts:
                fields[statement[at + 1]] += 1
    vias[name] = fields

placed = collections.Counter()
unknown = collections.Counter()
keywords = ("(", "NEW", "+", "RECT", "VIRTUAL", "MASK", "N", "S", "E", "W", "FN", "FS", "FE", "FW")
for section in ("NETS", "SPECIALNETS", "PINS"):
    routing = ("VIA",) if section == "PINS" else ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
    for statement in statements(def_path, section):
        start = min([statement.index(word) for word in routing if word in statement] or [len(statement)])
        for at in range(start + 1, len(statement)):
            before = statement[at - 1]
            if statement[at - 2] == "MASK" and statement[at - 3] == ")":
                before = ")"
            if before not in (")", "VIA") or statement[at] in keywords:
                continue
            name = statement[at]
            if name not in vias:
                unknown[name] += 1
                continue
            repeat = 1
            rest = statement[at + 1:at + 7]
            if "DO" in rest[:2]:
                step = rest.index("DO")
                repeat = int(rest[step + 1]) * int(rest[step + 3])
            for layer, number in vias[name].items():
                placed[layer] += repeat * number
if unknown:
    fail("the DEF places vias that no LEF and no VIAS entry define: " + " ".join("%s (%d)" % item for item in unknown.most_common(5)))

print("def_to_gds: layer  gds shapes  def cuts")
mismatched = []
for name in sorted(metal, key=lambda layer: metal[layer]):
    print("def_to_gds: %-5s %11d" % (name, count(metal[name])))
for name in sorted(cuts, key=lambda layer: cuts[layer]):
    shapes = count(cuts[name])
    if shapes or placed[name]:
        print("def_to_gds: %-5s %11d %9d" % (name, shapes, placed[name]))
    if shapes != placed[name]:
        mismatched.append(name)
if mismatched:
    fail("the GDS's cuts differ from the DEF's vias on " + " ".join(mismatched))

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(out_path, writer)
print("def_to_gds: wrote %s, top cell %s" % (out_path, top_name))
