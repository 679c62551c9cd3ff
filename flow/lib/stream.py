# ============================================================================
# stream.py
# GDS merge of the final DEF and layout picture
# ============================================================================

import os
import re
import sys

import pya

level = os.environ["LEVEL"]
build_dir = os.path.abspath(os.environ["BUILD_DIR"])
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
extra_gds = os.environ.get("STREAM_GDS", "").split()

# ---------------------------------------------------------------- technology
# The kit's template names its LEF relative to the flow's home. A copy with
# absolute LEF paths is written beside the DEF, so the DEF reader finds the
# vias and cells whatever folder it runs from.
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for tag in ("L", "R", "SL"):
    lef_files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
lef_files.append(os.path.join(lef_dir, "fakeregfile_128x64.lef"))
lef_files += os.environ.get("STREAM_LEFS", "").split()

with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as template:
    tech_text = template.read()
lef_elements = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
tech_text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lef_elements, tech_text, count=1)
tech_file = os.path.join(build_dir, "klayout.lyt")
with open(tech_file, "w") as output:
    output.write(tech_text)

# ---------------------------------------------------------------- merge
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), options)
top_index = layout.cell(level).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

cell_gds = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
for path in cell_gds:
    layout.read(path)

# A partition's GDS carries the kit's cells again. Its copies replace
# them, since adding them would store every shape of those cells twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in extra_gds:
    layout.read(path, block_options)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(level)
top.copy_tree(layout.cell(level))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fake.*", cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

gds_file = os.path.join(build_dir, "6_final.gds")
merged.write(gds_file)
print(f"stream: {gds_file} written, {errors} errors")

# ---------------------------------------------------------------- picture
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build_dir, f"{level}.png"), 1600, 820)

sys.exit(1 if errors else 0)
