import collections
import sys
from pathlib import Path

if len(sys.argv) < 3 or any("=" not in argument for argument in sys.argv[1:]):
    sys.exit("usage: python3 flow/stage_growth.py STAGE=CELLS.tsv ... (in flow order, from flow/stage_cells.tcl)")

CLASSES = ("register", "buffer", "hold", "logic")


def read(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "master", "class", "leakage_pw"]:
        sys.exit(f"{path}: not a table of flow/stage_cells.tcl")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: cannot parse: {line}")
        cells[fields[0]] = (fields[1], fields[2], float(fields[3]))
    return cells


stages = [(argument.split("=", 1)[0], read(argument.split("=", 1)[1])) for argument in sys.argv[1:]]

# TOTALS
print("stage\tclass\tcells\tleakage_uw")
for stage, cells in stages:
    count = collections.Counter()
    leakage = collections.Counter()
    for master, kind, value in cells.values():
        if kind == "memory":
            continue
        count[kind] += 1
        leakage[kind] += value
    for kind in CLASSES:
        print(f"{stage}\t{kind}\t{count[kind]}\t{leakage[kind] / 1e6:.3f}")
    print(f"{stage}\tall\t{sum(count.values())}\t{sum(leakage.values()) / 1e6:.3f}")

# CHANGES BY STAGE
# What each stage added and removed, and the leakage moved by resizing and Vt swaps
# of the cells that it kept.
print()
print("stage\tclass\tadded\tadded_uw\tremoved\tremoved_uw\tremastered\tremastered_uw")
for (_, before), (stage, after) in zip(stages, stages[1:]):
    rows = {kind: [0, 0.0, 0, 0.0, 0, 0.0] for kind in CLASSES}
    for name, (master, kind, value) in after.items():
        if kind == "memory":
            continue
        if name not in before:
            rows[kind][0] += 1
            rows[kind][1] += value
        elif before[name][0] != master:
            rows[kind][4] += 1
            rows[kind][5] += value - before[name][2]
    for name, (master, kind, value) in before.items():
        if kind != "memory" and name not in after:
            rows[kind][2] += 1
            rows[kind][3] += value
    for kind in CLASSES:
        added, added_pw, removed, removed_pw, remastered, remastered_pw = rows[kind]
        print(f"{stage}\t{kind}\t{added}\t{added_pw / 1e6:.3f}\t{removed}\t{removed_pw / 1e6:.3f}"
              f"\t{remastered}\t{remastered_pw / 1e6:.3f}")
