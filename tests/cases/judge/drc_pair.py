import sys
from pathlib import Path

import klayout.db as db

M2, M4 = (20, 0), (40, 0)


def write(path, width_nm, m4_from_nm):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pair")
    shapes = top.shapes(layout.layer(*M2))
    # Three long M2 wires on the track pitch, and the narrowed layout draws the third too narrow.
    shapes.insert(db.Box(2000, 5000, 8000, 5018))
    shapes.insert(db.Box(2000, 5036, 8000, 5054))
    shapes.insert(db.Box(2000, 5072, 8000, 5072 + width_nm))
    # Two M4 wires on adjacent tracks. Drawn from 3,980 nm or so, the second runs beside the first for less than
    # 44 nm, which breaks M4.S.5, one of the rules that stock blocks break.
    wires = top.shapes(layout.layer(*M4))
    wires.insert(db.Box(3000, 7008, 4000, 7032))
    wires.insert(db.Box(m4_from_nm, 7056, m4_from_nm + 1000, 7080))
    # A corner mark fixes the die at 30 um square in every layout.
    shapes.insert(db.Box(0, 0, 18, 18))
    shapes.insert(db.Box(29982, 29982, 30000, 30000))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    top.write(str(path), options)


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "start.gds", 18, 4200)
write(folder / "result.gds", 12, 4200)
write(folder / "stock.gds", 18, 3980)
write(folder / "noedit.gds", 18, 3985)
write(folder / "noedit_clean.gds", 18, 4200)
