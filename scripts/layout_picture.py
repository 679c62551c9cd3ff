# ============================================================================
# layout_picture.py
# Layout picture of a DEF or a merged GDS
# ============================================================================

import os
import re
import sys

import pya

image_file = os.path.abspath(os.environ["IMAGE"])
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
work_dir = os.path.dirname(image_file)

# ---------------------------------------------------------------- merged GDS
# A GDS that already holds every cell is drawn as it stands, all layers.
if os.environ.get("GDS"):
    view = pya.LayoutView()
    view.load_layout(os.path.abspath(os.environ["GDS"]), False)
    view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_file, int(os.environ.get("WIDTH", "800")), int(os.environ.get("HEIGHT", "420")))
    print(f"layout_picture: {image_file} written")
    sys.exit(0)

def_file = os.path.abspath(os.environ["DEF"])

# ---------------------------------------------------------------- technology
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for tag in ("L", "R", "SL"):
    lef_files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
lef_files.append(os.path.join(lef_dir, "fakeregfile_128x64.lef"))
lef_files += os.environ.get("EXTRA_LEFS", "").split()

with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as template:
    tech_text = template.read()
lef_elements = "".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
tech_text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lef_elements, tech_text, count=1)
tech_file = os.path.join(work_dir, "picture.lyt")
with open(tech_file, "w") as output:
    output.write(tech_text)

# ---------------------------------------------------------------- picture
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top_cell = layout.top_cell()
if top_cell is None:
    print(f"layout_picture: no top cell in {def_file}")
    sys.exit(1)

top_name = top_cell.name

# cells take their drawn layout from the kit's GDS, as in the stream step
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().cell(top_name)
view.load_layer_props(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
view.max_hier()

# metal only, so that the cells' outlines do not hide the wiring
shown = re.compile(os.environ.get("LAYERS", r"\bM[1-7] drawing"))
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = bool(shown.search(node.name or node.source))
    layer.next()

view.zoom_fit()
view.save_image(image_file, int(os.environ.get("WIDTH", "800")), int(os.environ.get("HEIGHT", "420")))
os.remove(tech_file)
print(f"layout_picture: {image_file} written")
