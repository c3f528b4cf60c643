import os
import sys

import klayout.lay as lay

gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# the platform's layer colours, read where the flow keeps them
properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
if not os.path.exists(gds) or not os.path.exists(properties):
    sys.exit(f"missing {gds if not os.path.exists(gds) else properties}")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
# Only the routing metals are drawn (M2 to M9, drawing purpose), so that the
# implant and boundary layers, which cover the whole block, hide nothing.
METALS = {20, 30, 40, 50, 60, 70, 80, 90}
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    props.visible = props.source_layer in METALS and props.source_datatype == 0
    shown += props.visible
    view.set_layer_properties(layer, props)
    layer.next()
if not shown:
    sys.exit(f"{properties}: no metal layer to draw")
# The picture takes the top cell's own outline; the view's box after a fit
# is that of the window, not of the layout.
box = view.active_cellview().cell.dbbox()
if box.empty() or box.width() <= 0:
    sys.exit(f"{gds}: the top cell is empty")
height = max(1, int(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(picture, width, height)
print(f"picture: {picture} {width} x {height}")
