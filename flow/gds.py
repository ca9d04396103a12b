import glob
import os
import re
import shutil
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
work_dir = os.environ["GDS_DIR"]
out_gds = os.environ["OUT_GDS"]
design_name = "unakite_lsc"

# Neither macro ships a layout. They stay empty cells, whose pins and
# blockages the checks take from their LEF.
allowed_empty = re.compile(r"fake.*")

# WORK FOLDER
# The kit's technology file names its LEF relative to the DEF's folder, so
# the DEF is streamed from a copy beside a link to the platforms. From any
# other folder the technology LEF is not found and the vias are lost, with a
# warning only.
os.makedirs(work_dir, exist_ok=True)
link = os.path.join(work_dir, "platforms")
if not os.path.islink(link):
    os.symlink(os.path.dirname(platform), link)
in_def = os.path.join(work_dir, design_name + ".def")
shutil.copyfile(os.environ["IN_DEF"], in_def)

# READ THE DEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = list(options.lefdef_config.lef_files)
for name in ("asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeregfile_64x64.lef",
             "fakeram7_256x32.lef"):
    lef_files.append(os.path.join(platform, "lef", name))
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)
if top is None:
    sys.exit(f"{in_def} has no cell {design_name}")

# MERGE
# The cells that the DEF brings in from their LEF are emptied and filled
# again from the kit's GDS. Vias made from the DEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" not in gds:
        layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design_name)
merged_top.copy_tree(top)

# CHECKS
errors = []
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# Every via of the routed nets must arrive, since a technology LEF that is
# not found drops them with a warning only. The vias that the DEF's nets
# name are counted against their instances in the top cell.
with open(in_def) as handle:
    text = handle.read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
named = {}
for via in re.findall(r"\s(VIA\d\d)\b", nets):
    named[via] = named.get(via, 0) + 1
placed = {}
for instance in merged_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        placed[name[4:]] = placed.get(name[4:], 0) + instance.size()
if not named:
    errors.append("the DEF's nets name no via")
for via, count in sorted(named.items()):
    if placed.get(via, 0) != count:
        errors.append(f"{via}: {count} in the DEF's nets, {placed.get(via, 0)} in the GDS")
    else:
        print(f"{via} {count}")

components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.MULTILINE).group(1))
cells = sum(1 for instance in merged_top.each_inst() if not instance.cell.name.startswith("VIA_"))
if cells != components:
    errors.append(f"{components} components in the DEF, {cells} cells in the GDS")
print(f"cells {cells}")
if errors:
    for error in errors:
        print(f"ERROR {error}")
    sys.exit(1)

# WRITE
# Without time stamps, so that the same DEF always gives the same bytes and a
# GDS can be told by its checksum.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_gds, save_options)
print(f"wrote {out_gds}")
