import os
import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [platform + "/lef/asap7_tech_1x_201209.lef",
        platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        platform + "/lef/fakeram7_64x256.lef",
        platform + "/lef/fakeram_256x64.lef"]
lefs += [os.path.abspath(name) for name in os.environ.get("EXTRA_LEFS", "").split()]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# the top's supply mesh hides the cells, so only M1 to M5 are drawn
hidden = ("M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_name in hidden or properties.source.split("/")[0].split(".")[0] in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

width = int(os.environ.get("WIDTH", "1600"))
box = view.cellview(0).layout().top_cell().dbbox()
height = max(120, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(os.environ["PNG"], width, height)
