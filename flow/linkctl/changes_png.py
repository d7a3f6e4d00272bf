import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from changes_picture import Picture, fail

picture = Picture(sys.argv)

# MEMORIES
# The fakeram GDS cells are empty, so their outlines come from the DEF's placements and the LEF's size.
# Short labels, as on the placement picture: replay 0 to 3, then rx bank and macro.
for name, (master, left, bottom, orientation) in picture.result.items():
    if master != "fakeram7_256x32":
        continue
    numbers = re.findall(r"\d+", name)
    text = "replay " + numbers[-1] if "replay" in name else "rx " + "/".join(numbers[-2:])
    picture.memory(left, bottom, 8.36, 42.0, text)
if not picture.memories:
    fail("no memory found in the result's DEF")

picture.save()
