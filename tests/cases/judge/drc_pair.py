import sys
from pathlib import Path

import klayout.db as db

M2 = (20, 0)


def write(path, width_nm):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pair")
    shapes = top.shapes(layout.layer(*M2))
    # Three long M2 wires on the track pitch, and the result draws the third too narrow.
    shapes.insert(db.Box(2000, 5000, 8000, 5018))
    shapes.insert(db.Box(2000, 5036, 8000, 5054))
    shapes.insert(db.Box(2000, 5072, 8000, 5072 + width_nm))
    # A corner mark fixes the die at 30 um square in both layouts.
    shapes.insert(db.Box(0, 0, 18, 18))
    shapes.insert(db.Box(29982, 29982, 30000, 30000))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    top.write(str(path), options)


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "start.gds", 18)
write(folder / "result.gds", 12)
