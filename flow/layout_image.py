import os
import re
import pya

# SIZES
platform = os.environ["PLATFORM_DIR"]
sizes = {}
for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram7_256x32.lef"):
    master = None
    for line in open(os.path.join(platform, "lef", name)):
        words = line.split()
        if len(words) > 1 and words[0] == "MACRO":
            master = words[1]
        elif len(words) > 3 and words[0] == "SIZE" and master and master not in sizes:
            sizes[master] = (float(words[1]), float(words[3]))

# DESIGN
text = open(os.environ["IN_DEF"]).read()
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
regions = text[text.index("\nREGIONS"):text.index("\nEND REGIONS")] if "\nREGIONS" in text else ""

# OUTLINES
# The picture is drawn from outlines only: the placed cells merged, the
# macros, the fences and the signal pins. The cells' own shapes and the
# supply grid would hide the placement at this size.
picture = pya.Layout()
picture.dbu = 1.0 / scale
canvas = picture.create_cell("placement")
styles = [("cells", 0xffb4b4b4), ("macros", 0xff2c5aa0), ("fences", 0xff1e8a3c), ("pins", 0xffc0392b)]

# Units named in UNITS (such as "u_queue u_sched") are drawn in colours of
# their own over the other cells.
unit_colours = [0xffe67e22, 0xff8e44ad, 0xff16a085, 0xffd4ac0d, 0xffa0522d, 0xff2980b9, 0xff7f8c8d, 0xff27ae60, 0xffe84393]
units = os.environ.get("UNITS", "").split()[:len(unit_colours)]
styles[1:1] = [(unit, colour) for unit, colour in zip(units, unit_colours)]
layers = {name: picture.layer(pya.LayerInfo(number, 0, name)) for number, (name, _) in enumerate(styles)}

cells = {name: pya.Region() for name in ["cells"] + units}
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                                            components, re.M):
    if master not in sizes:
        continue
    width, height = (round(value * scale) for value in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("fake"):
        canvas.shapes(layers["macros"]).insert(box)
        continue
    unit = re.match(r"(u_[^./\\]+)", name)
    cells[unit.group(1) if unit and unit.group(1) in units else "cells"].insert(box)
for name, region in cells.items():
    canvas.shapes(layers[name]).insert(region.merged())
for block in re.findall(r"^\s*- \S+ \+ NET .*?;", pins, re.S | re.M):
    if "+ SPECIAL" in block:
        continue
    shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if shape and place:
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        x, y = (int(value) for value in place.groups())
        canvas.shapes(layers["pins"]).insert(pya.Box(x + x0, y + y0, x + x1, y + y1).enlarged(300, 300))
for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions):
    canvas.shapes(layers["fences"]).insert(pya.Box(*(int(value) for value in box)))
canvas.shapes(layers["fences"]).insert(pya.Box(*die))

# VIEW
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
    properties.dither_pattern = 1 if name == "fences" else 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 400, 600)
