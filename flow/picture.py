import os
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 480

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp"))
view.max_hier()

# At this size the lower layers are a blur, so the picture shows the cells'
# diffusion, M7 and the M9 supply straps.
shown = {(11, 0), (70, 0), (90, 0)}
for entry in view.each_layer():
    entry.visible = (entry.source_layer, entry.source_datatype) in shown

view.zoom_fit()
view.save_image(png, width, int(width * 1.25))
