import os
import re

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
options.lefdef_config.produce_special_routing = os.environ.get("SIGNALS") != "1"
layout = pya.Layout()
layout.read(os.environ["IN_DEF"], options)

# SIGNAL VIEW
# With SIGNALS=1 the supply nets are not read, and the wires are drawn in two
# panels side by side: the horizontal layers (M2, M4, M6) on the left and the
# vertical ones (M3, M5, M7) on the right, with the macros and the signal
# pins in both. The supply vias stack from the rails to M9 at every M9 strap,
# so with them every signal layer shows the straps as solid columns.
if os.environ.get("SIGNALS") == "1":
    top = layout.top_cell()
    die = top.bbox()
    shift = pya.Trans(die.width() + die.width() // 20, 0)
    panels = {"M2": 0, "M4": 0, "M6": 0, "M3": 1, "M5": 1, "M7": 1}
    styles = [("M2", 0xffc8d4ee), ("M3", 0xffc8e6c8), ("M4", 0xffc04040), ("M6", 0xff8040c0),
              ("M5", 0xffc0a000), ("M7", 0xff00a0a0), ("pins", 0xff000000), ("macros", 0xff000000)]
    picture = pya.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("signals")
    layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, (name, _) in enumerate(styles)}

    # Top-level shapes only: the wires and pins, without cells and vias
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        metal = name.split(".")[0]
        if metal not in panels:
            continue
        if name == metal:
            trans = shift if panels[metal] else pya.Trans()
            canvas.shapes(layers[name]).insert(top.shapes(index), trans)
        elif name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                pin = shape.bbox().enlarged(300, 300)
                canvas.shapes(layers["pins"]).insert(pin)
                canvas.shapes(layers["pins"]).insert(pin.transformed(shift))

    # Macros from the DEF's components, at the size in their LEF
    sizes = {}
    for name in options.lefdef_config.lef_files:
        for master, width, height in re.findall(r"^MACRO (fake\S+).*?^\s*SIZE (\S+) BY (\S+) ;", open(name).read(), re.M | re.S):
            sizes[master] = (round(float(width) / layout.dbu), round(float(height) / layout.dbu))
    text = open(os.environ["IN_DEF"]).read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for master, x, y in re.findall(r"^\s*- \S+ (fake\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        width, height = sizes[master]
        box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
        canvas.shapes(layers["macros"]).insert(box)
        canvas.shapes(layers["macros"]).insert(box.transformed(shift))
    canvas.shapes(layers["macros"]).insert(die)
    canvas.shapes(layers["macros"]).insert(die.transformed(shift))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        name = picture.get_info(properties.layer_index()).name
        properties.fill_color = dict(styles)[name]
        properties.frame_color = dict(styles)[name]
        properties.dither_pattern = 1 if name == "macros" else 0
        properties.width = 2 if name == "macros" else 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(os.environ["IMAGE"], 1200, 880)
    raise SystemExit(0)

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
