import re
import sys

import klayout.db as db
import klayout.lay as lay

SIZE = 640
OUTLINE = (100, 0)            # the kit's cell outline layer
MEMORY = (200, 0)             # own layers for what is drawn over the cells
MARKS = {"swap": ((201, 0), 0x10a040), "resize": ((202, 0), 0xc020c0), "remove_buffer": ((203, 0), 0x000000)}
KINDS = {"swap": "swap", "vt_lower": "swap", "resize": "resize", "upsize": "resize", "remove_buffer": "remove_buffer",
         "remove_pair": "remove_buffer"}
MARK_PIXELS = 3               # a mark's side in pixels of the picture

if len(sys.argv) != 6:
    sys.exit("usage: $PYTHON_EXE flow/linkctl/changes_png.py RESULT_GDS RESULT_DEF START_DEF CHANGES OUT.png")
result_gds, result_def, start_def, changes, target = sys.argv[1:]


def placements(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    found = {}
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if not found:
        sys.exit(f"changes_png: no placed component in {path}")
    return found


result = placements(result_def)
start = placements(start_def)

layout = db.Layout()
layout.read(result_gds)
top = layout.top_cell()
memory = layout.layer(*MEMORY)
for master, left, bottom in result.values():
    if master.startswith("fakeram7_256x32"):
        top.shapes(memory).insert(db.DBox(left, bottom, left + 8.36, bottom + 42.0))
if not top.shapes(memory).size():
    sys.exit("changes_png: no memory found in the result's DEF")

mark = max(top.dbbox().width(), top.dbbox().height()) / SIZE * MARK_PIXELS
# CHANGES
# A removed buffer is no longer in the result, so it is marked where the start placed it.
counts = {kind: 0 for kind in MARKS}
lines = 0
for line in open(changes):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] != "tympanum::change" or len(words) < 3 or words[1] not in KINDS:
        sys.exit(f"changes_png: unparsed line in {changes}: {line.strip()}")
    lines += 1
    kind = KINDS[words[1]]
    names = words[2:4] if words[1] == "remove_pair" else words[2:3]
    for name in names:
        name = name.replace("\\", "")
        if name.startswith("{") and name.endswith("}"):   # the list is Tcl, so names with brackets are braced
            name = name[1:-1]
        where = start if kind == "remove_buffer" else result
        if name not in where:
            sys.exit(f"changes_png: {words[1]} {name} is not placed in the {'start' if kind == 'remove_buffer' else 'result'}")
        _, left, bottom = where[name]
        top.shapes(layout.layer(*MARKS[kind][0])).insert(db.DBox(left, bottom, left + mark, bottom + mark))
        counts[kind] += 1
if not lines:
    sys.exit(f"changes_png: no change in {changes}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for (number, datatype), colour in [(OUTLINE, 0xd8d8d8), (MEMORY, 0x2050c0)] + list(MARKS.values()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{index + 1}"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(target, SIZE, SIZE)
print("changes_png: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()) + f" marked in {target}")
