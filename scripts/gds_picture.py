import os
import sys

import klayout.lay as lay

gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# the platform's layer colours, read where the flow keeps them
properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
if not os.path.exists(gds) or not os.path.exists(properties):
    sys.exit(f"missing {gds if not os.path.exists(gds) else properties}")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"picture: {picture} {width} x {height}")
