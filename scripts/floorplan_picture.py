import os
import statistics
import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [platform + "/lef/asap7_tech_1x_201209.lef",
        platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        platform + "/lef/fakeram7_64x256.lef",
        platform + "/lef/fakeram_256x64.lef",
        os.path.abspath(os.environ["TILE_LEF"])]

# placement only. The kit's LEF points every cell to a GDS cell (FOREIGN), which
# would leave the cells empty, so the LEF outlines are taken instead.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_instance_names = True
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
physical = ("FILLER", "DECAP", "TAPCELL")


def placed_cells(def_file):
    layout = pya.Layout()
    layout.read(def_file, options)
    outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
    cells = []
    for instance in layout.top_cell().each_inst():
        name = instance.property(config.instance_property_name)
        master = instance.cell
        if name is None or master.name.startswith(physical):
            continue
        box = master.dbbox_per_layer(outline).transformed(instance.dcplx_trans)
        cells.append((name, master.name, instance.dcplx_trans, box))
    if not cells:
        raise RuntimeError("no placed cells in " + def_file)
    return cells, layout.top_cell().dbbox()


top_cells, die = placed_cells(os.environ["DEF"])
tile_cells, _ = placed_cells(os.environ["TILE_DEF"])

# picture layout
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("floorplan")
font = pya.TextGenerator.default_generator()


def draw(layer, shapes):
    canvas.shapes(picture.layer(pya.LayerInfo(layer))).insert(shapes)


def region(boxes):
    return pya.Region([box.to_itype(picture.dbu) for box in boxes])


def label(text, center, height, vertical=False, spare=False):
    glyphs = font.text(text, picture.dbu, height)
    if vertical:
        glyphs.transform(pya.Trans.R90)
    glyphs.move(center.to_itype(picture.dbu) - glyphs.bbox().center())
    inside = glyphs.bbox().enlarged(1000, 1000)
    bounds = die.to_itype(picture.dbu)
    glyphs.move(max(0, bounds.left - inside.left) - max(0, inside.right - bounds.right),
                max(0, bounds.bottom - inside.bottom) - max(0, inside.top - bounds.top))
    halo = glyphs.sized(int(0.7 / picture.dbu))
    if spare and (text in written or not (halo & labels).is_empty()):
        return
    written.add(text)
    labels.insert(halo)
    draw("halo", halo)
    draw("label", glyphs)


labels = pya.Region()
written = set()
draw("die", pya.DBox(die))

# tiles with their own cells
tiles = [cell for cell in top_cells if cell[1] == "dbg_tile"]
if len(tiles) != 8:
    raise RuntimeError("expected 8 dbg_tile instances, found %d" % len(tiles))
tile_region = region(box for _, _, _, box in tile_cells)
for name, _, trans, box in tiles:
    draw("tile_cells", tile_region.transformed(trans.to_itrans(picture.dbu)))
    draw("tile", box)
    label(name.removeprefix("u_"), box.center(), 12)

# srams, named after their owner without the wrapper levels
srams = [cell for cell in top_cells if cell[1].startswith("fakeram")]
if len(srams) != 10:
    raise RuntimeError("expected 10 SRAMs, found %d" % len(srams))
for name, _, _, box in srams:
    draw("sram", box)
    words = [part.removeprefix("u_") for part in name.split(".")[-3:-1]]
    label(" ".join(word for word in words if word != "sram"), box.center(), 7, True)

# units by instance-name prefix, with flattened glue logic in grey
units = {}
for name, master, _, box in top_cells:
    if master == "dbg_tile" or master.startswith("fakeram"):
        continue
    unit = name.split(".")[0] if "." in name else "glue"
    units.setdefault(unit, []).append(box)
if len(units) < 2:
    raise RuntimeError("no named units among the cells of " + os.environ["DEF"])
draw("glue", region(units.pop("glue", [])))

# each unit is named at the median of its cells where the name fits and is
# not yet written, upright when its cells stand in a channel
kinds = {}
for unit, boxes in sorted(units.items(), key=lambda item: -len(item[1])):
    kind = unit.rstrip("0123456789")
    kinds.setdefault(kind, []).append(unit)
    draw(kind, region(boxes))
    xs = statistics.quantiles([box.center().x for box in boxes])
    ys = statistics.quantiles([box.center().y for box in boxes])
    upright = ys[2] - ys[0] > 2 * (xs[2] - xs[0])
    label(unit.removeprefix("u_"), pya.DPoint(xs[1], ys[1]), 8, upright, True)

# cells that an ECO added to its start, marked over the units
eco_cells = []
if os.environ.get("START_DEF"):
    start_names = {name for name, _, _, _ in placed_cells(os.environ["START_DEF"])[0]}
    eco_cells = [box for name, _, _, box in top_cells if name not in start_names]
    if not eco_cells:
        raise RuntimeError("no cell of " + os.environ["DEF"] + " is new against " + os.environ["START_DEF"])
    draw("eco", region(box.enlarged(1.2, 1.2) for box in eco_cells))

# legend under the strip
x = die.left
for kind, members in kinds.items():
    name = kind.removeprefix("u_")
    if len(members) > 1:
        name += "0-%d" % (len(members) - 1)
    draw(kind, pya.DBox(x, die.bottom - 14, x + 8, die.bottom - 6))
    glyphs = font.text(name, picture.dbu, 8)
    glyphs.move(int((x + 10) / picture.dbu), int((die.bottom - 14) / picture.dbu))
    draw("label", glyphs)
    x += 18 + glyphs.bbox().width() * picture.dbu
if eco_cells:
    draw("eco", pya.DBox(x, die.bottom - 14, x + 8, die.bottom - 6))
    glyphs = font.text("ECO cells (%d)" % len(eco_cells), picture.dbu, 8)
    glyphs.move(int((x + 10) / picture.dbu), int((die.bottom - 14) / picture.dbu))
    draw("label", glyphs)

# view, drawn bottom to top in list order
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
unit_colors = [0xf2a541, 0xa78bfa, 0x4cc9f0, 0xf25c54, 0x52b788, 0xf7a1c4,
               0x3a86ff, 0xc9a227, 0x8c5e3c, 0xd100d1, 0x06d6a0, 0x6b705c]
styles = [("die", 0x000000, True), ("tile_cells", 0xa9bccf, False), ("glue", 0xd6d6d6, False)]
styles += [(kind, unit_colors[index % len(unit_colors)], False) for index, kind in enumerate(kinds)]
styles += [("tile", 0x303030, True), ("sram", 0x4a4060, False), ("eco", 0xe00000, False), ("halo", 0xffffff, False),
           ("label", 0x000000, False)]
for layer, color, hollow in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%s@1" % layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)

width = int(os.environ.get("WIDTH", "1600"))
frame = die.enlarged(0, 8).moved(0, -8)
height = int(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(os.environ["PNG"], width, height)
