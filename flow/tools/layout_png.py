# Picture of a streamed layout, for the run records
#
# klayout -zz -r flow/tools/layout_png.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS]
# Shows the routing layers M2 to M7 with the kit's layer colours.
import os

import pya

gds = globals()["gds"]
png = globals()["png"]
width = int(globals().get("width", "1000"))
lyp = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
# Only the routing layers: the kit's GDS numbers M2 to M7 as 20 to 70
shown = {20, 30, 40, 50, 60, 70}
item = view.begin_layers()
while not item.at_end():
    props = item.current()
    props.visible = props.source_layer in shown and props.source_datatype == 0
    view.set_layer_properties(item, props)
    item.next()
view.max_hier()
view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"wrote {png}, {width} x {height} pixels")
