import os
import sys

import klayout.lay as lay

gds, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyp"))
view.max_hier()

# metals and vias only; the cells' own layers turn the picture grey at this scale
shown = ("met1", "met2", "met3", "met4", "met5", "via", "prBoundary")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.name for name in shown)
    layer.next()

view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.active_cellview().cell.dbbox()
height = max(1, round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(picture, width, height)
print("picture: %s, %d x %d" % (picture, width, height))
