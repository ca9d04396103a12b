import os

import pya

# LAYOUT
platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeram7_256x32.lef")]
options.lefdef_config.produce_cell_outlines = True
layout = pya.Layout()
layout.read(os.environ["IN_DEF"], options)

# VIEW
# The signal layers are drawn over the cell outlines. The supply grid on M1,
# M8 and M9 is left out, since it would cover everything else.
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
colours = {"OUTLINE": 0x808080, "M2": 0x4060c0, "M3": 0x40a040, "M4": 0xc04040,
           "M5": 0xc0a000, "M6": 0x8040c0, "M7": 0x00a0a0}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = (properties.source_name or properties.name or "").split(" ")[0]
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 400, 600)
