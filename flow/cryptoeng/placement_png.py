import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SIZE = 480
SLVT, LVT, OUTLINE = (97, 0), (98, 0), (100, 0)   # implant layers of the kit's GDS, and the cell outline

if len(sys.argv) != 3:
    sys.exit("usage: $PYTHON_EXE flow/cryptoeng/placement_png.py RESULTS_FOLDER OUT.png")
results, target = Path(sys.argv[1]), sys.argv[2]
layout = db.Layout()
layout.read(str(results / "6_final.gds"))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for (number, datatype), colour in ((OUTLINE, 0xd0d0d0), (LVT, 0xe8a000), (SLVT, 0xd02020)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{index + 1}"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(target, SIZE, SIZE)
