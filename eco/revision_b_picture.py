# Picture of the revision B ECO's changed region
#
# klayout -zz -r eco/revision_b_picture.py -rd def_file=FILE -rd base_def=FILE -rd png=FILE [-rd width=PIXELS]
# Draws the lane's cells over its M5 wires, the cells that the base DEF does
# not hold in yellow, zoomed to the box that holds them.
import os
import re

import pya

def_file = globals()["def_file"]
base_def = globals()["base_def"]
png = globals()["png"]
width = int(globals().get("width", "1200"))
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef", f"{platform}/lef/fakeram_256x128.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]

# Read the DEF with the kit's layer map
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
layout = view.cellview(0).layout()
top = layout.top_cell()

# Outline the cells that the base DEF does not hold, from their places in
# the DEF and their sizes in the LEF
def components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M):
        found[name] = (master, int(x) / units, int(y) / units)
    return found


sizes = {}
for path in lefs:
    with open(path) as handle:
        for master, size_x, size_y in re.findall(r"MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
            sizes[master] = (float(size_x), float(size_y))
cells = components(def_file)
base_cells = components(base_def)
marker = layout.layer(pya.LayerInfo(999, 0, "added"))
kept = layout.layer(pya.LayerInfo(998, 0, "kept"))
boxes = []
for name, (master, x, y) in cells.items():
    if master not in sizes:
        continue

    # Skip fill, which the stage places anew and names by row
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    box = pya.DBox(x, y, x + sizes[master][0], y + sizes[master][1])
    if name in base_cells:
        top.shapes(kept).insert(box)
    else:
        top.shapes(marker).insert(box)
        boxes.append(box)
if not boxes:
    raise SystemExit("no added cells found in the DEF")

# Show the kept cells in grey and the added ones in yellow, over M5
item = view.begin_layers()
while not item.at_end():
    props = item.current()
    props.visible = props.source_layer == 50 and props.source_datatype == 0
    view.set_layer_properties(item, props)
    item.next()
for source, colour in (("998/0", 0x505050), ("999/0", 0xFFD000)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()

region = boxes[0]
for box in boxes[1:]:
    region = region + box
region = region.enlarged(2.0, 2.0)
view.zoom_box(region)
height = max(1, int(width * region.height() / region.width()))
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height} pixels, {len(boxes)} added cells in {region}")
