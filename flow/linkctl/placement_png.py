import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

SIZE = 640
SLVT, LVT, OUTLINE = (97, 0), (98, 0), (100, 0)   # implant layers of the kit's GDS, and the cell outline
MEMORY = (200, 0)                                  # own layer for the memory outlines
LABEL = (201, 0)                                   # own layer for the memory labels

if len(sys.argv) != 3:
    sys.exit("usage: $PYTHON_EXE flow/linkctl/placement_png.py RESULTS_FOLDER OUT.png")
results, target = Path(sys.argv[1]), sys.argv[2]
layout = db.Layout()
layout.read(str(results / "6_final.gds"))
top = layout.top_cell()

# MEMORIES
# The fakeram GDS cells are empty, so their outlines come from the DEF's placements and the LEF's size.
definition = (results / "6_final.def").read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition)[1])
memory = layout.layer(*MEMORY)
label = layout.layer(*LABEL)
pattern = r"- (\S+) fakeram7_256x32 \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)"
for name, x, y in re.findall(pattern, definition):
    left, bottom = int(x) / units, int(y) / units
    top.shapes(memory).insert(db.DBox(left, bottom, left + 8.36, bottom + 42.0))
    # Short labels, written upright along the memory: replay 0 to 3, then rx bank and macro.
    numbers = re.findall(r"\d+", name)
    text = "replay " + numbers[-1] if "replay" in name else "rx " + "/".join(numbers[-2:])
    top.shapes(label).insert(db.DText(text, db.DTrans(db.DTrans.R90, db.DVector(left + 5.5, bottom + 4.0))))
if not top.shapes(memory).size():
    sys.exit("placement_png: no memory found in the DEF")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "4")
view.set_config("text-font", "1")
view.set_config("text-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for (number, datatype), colour in ((OUTLINE, 0xd0d0d0), (LVT, 0xe8a000), (SLVT, 0xd02020), (MEMORY, 0x2050c0), (LABEL, 0xffffff)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{index + 1}"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(target, SIZE, SIZE)
