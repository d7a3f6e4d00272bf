import argparse
import bisect
import collections
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

WINDOW_UM, MARGIN_UM = 10.0, 0.6
DRAWN, PIN = 0, 251
METAL = {19, 20, 21, 96} | {10 * n for n in range(3, 10)} | {10 * n + 5 for n in range(2, 10)}
DECK = "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"
FINISHED = "DECK FINISHED"


class CannotRun(Exception):
    pass


def read(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} does not exist")
    layout, options = db.Layout(), db.LoadLayoutOptions()
    options.warn_level = 0
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise CannotRun(f"{path} is not a readable layout: {str(error)[:200]}")
    tops = [cell for cell in layout.top_cells() if not cell.bbox().empty()]
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells with shapes")
    return layout, tops[0]


# DIFFERENCES
# Instances are compared by master and placement, and the top cell's own shapes (wires, pins and labels) one by one.
# Every difference gives a box in database units.
def placements(top):
    found = collections.Counter()
    where = {}
    for instance in top.each_inst():
        key = (instance.cell.name, str(instance.cplx_trans), instance.is_regular_array() and str(instance.a) + str(instance.b))
        found[key] += 1
        where[key] = instance.bbox()
    return found, where


def own_shapes(layout, top):
    found, where = collections.Counter(), {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            key = (info.layer, info.datatype, str(shape))
            found[key] += 1
            where[key] = shape.bbox()
    return found, where


def differences(start, result):
    (layout_a, top_a), (layout_b, top_b) = start, result
    if layout_a.dbu != layout_b.dbu or top_a.name != top_b.name:
        raise CannotRun(f"the layouts differ in unit or top cell ({top_a.name} at {layout_a.dbu} um, {top_b.name} at {layout_b.dbu} um)")
    masters = {cell.name: cell.bbox() for cell in layout_a.each_cell()}
    for cell in layout_b.each_cell():
        if cell.name in masters and cell.name != top_b.name and masters[cell.name] != cell.bbox():
            raise CannotRun(f"the cell {cell.name} is drawn differently in the two layouts")
    boxes, counts = [], {}
    for kind, survey in (("instances", placements), ("shapes", lambda top: own_shapes(top.layout(), top))):
        (old, old_where), (new, new_where) = survey(top_a), survey(top_b)
        changed = (old - new) + (new - old)
        boxes += [old_where.get(key) or new_where[key] for key in changed]
        counts[kind] = sum(changed.values())
    return boxes, counts


# WINDOWS
# The die is cut into windows as signoff cuts it for its own DRC sample, so that the two can be compared.
def grid(outline):
    columns, rows = (max(1, math.ceil(size / WINDOW_UM)) for size in (outline.width(), outline.height()))
    xs = [outline.left + outline.width() * i / columns for i in range(columns + 1)]
    ys = [outline.bottom + outline.height() * j / rows for j in range(rows + 1)]
    return xs, ys


def touched(boxes, outline, dbu):
    xs, ys = grid(outline)
    chosen = set()
    for box in boxes:
        area = box.to_dtype(dbu).enlarged(MARGIN_UM)
        columns = range(max(0, bisect.bisect_left(xs, area.left) - 1), min(len(xs) - 1, bisect.bisect_right(xs, area.right)))
        rows = range(max(0, bisect.bisect_left(ys, area.bottom) - 1), min(len(ys) - 1, bisect.bisect_right(ys, area.top)))
        chosen.update((i, j) for i in columns for j in rows)
    return sorted(chosen, key=lambda square: (square[1], square[0])), (xs, ys)


def jobs(squares, lines, size):
    """Runs of neighbouring windows along a row, so that each clip has few edges."""
    xs, ys = lines
    groups, current = [], []
    for square in squares:
        if current and (square[1] != current[-1][1] or square[0] != current[-1][0] + 1 or len(current) >= size):
            groups.append(current)
            current = []
        current.append(square)
    if current:
        groups.append(current)
    return [[db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i, j in group] for group in groups]


# CLIPS
# Every shape that touches a window or its margin is written whole and flat, so that no cut edge reads as a fault.
# Pin shapes count as metal, as in signoff's own sample.
def clip(top, windows, path):
    layout, part = top.layout(), db.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(top.name)
    zone = db.Region([window.enlarged(MARGIN_UM).to_itype(layout.dbu) for window in windows])
    zone.merge()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != DRAWN and not (info.datatype == PIN and info.layer in METAL):
            continue
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, zone, False))
        cell.shapes(part.layer(info.layer, DRAWN)).insert(shapes)
    options = db.SaveLayoutOptions()
    options.format, options.write_context_info = "GDS2", False
    cell.write(str(path), options)
    return path


def deck(folder):
    source = Path(os.path.expandvars(DECK))
    if not source.is_file():
        raise CannotRun(f"the flow's DRC deck is not at {source}")
    text = ElementTree.parse(source).findtext("text")
    if not text:
        raise CannotRun(f"{source} holds no deck")
    # The deck's own tiling, threads and deep mode are left out: each clip is small and runs on one core.
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    path = folder / "deck.drc"
    path.write_text(text + f'\nputs "{FINISHED}"\n')
    return path


def stock_rules():
    """The rules that signoff leaves unjudged because stock blocks break them, from signoff's own list."""
    found = shutil.which("signoff")
    if not found:
        raise CannotRun("signoff is not on PATH, and its list of stock rules is needed")
    sys.path.insert(0, str(Path(found).resolve().parents[1]))
    try:
        from signoff import asap7
    except ImportError as error:
        raise CannotRun(f"signoff's asap7 module does not load: {error}")
    return set(asap7.STOCK)


def rule(name):
    """The deck leaves one name blank, and runs some names into their description."""
    name = (name.strip().strip("'\"") or "M1.S.2").split(" :")[0]
    return name[:len(name) // 2] if name == name[:len(name) // 2] * 2 else name


def run_deck(script, gds, minutes):
    gds = gds.resolve()
    report, log = gds.with_suffix(".lyrdb"), gds.with_suffix(".log")
    argv = ["klayout", "-b", "-r", str(script), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    try:
        done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60 * minutes)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the deck ran past {minutes} minutes on {gds}")
    log.write_text(done.stdout)
    if FINISHED not in done.stdout:
        raise CannotRun(f"the deck stopped early on {gds}, see {log}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"the deck left no readable report for {gds}: {error}")
    rules = {rule(entry.findtext("name") or "") for entry in root.iterfind(".//categories/category")}
    markers = []
    for item in root.iterfind("items/item"):
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, pair)) for pair in re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", text)]
        if not points:
            raise CannotRun(f"{report}: a marker of {item.findtext('category')} has no place")
        xs, ys = zip(*points)
        markers.append((rule(item.findtext("category", "")), round(min(xs), 4), round(min(ys), 4), round(max(xs), 4), round(max(ys), 4)))
    if not rules:
        raise CannotRun(f"{report} declares no rule")
    return rules, markers


def main():
    parser = argparse.ArgumentParser(description="the flow's DRC deck on every window where two layouts differ")
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--out", required=True)
    parser.add_argument("-j", type=int, default=1)
    parser.add_argument("--group", type=int, default=8, help="windows in one clip")
    parser.add_argument("--minutes", type=float, default=30)
    arguments = parser.parse_args()
    started = time.time()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("*.gds")) + list(out.glob("*.lyrdb")) + list(out.glob("*.log")) + [out / "summary.tsv", out / "new.tsv"]:
        old.unlink(missing_ok=True)
    try:
        start, result = read(arguments.start), read(arguments.result)
        boxes, counts = differences(start, result)
        outline = start[1].dbbox() + result[1].dbbox()
        squares, lines = touched(boxes, outline, start[0].dbu)
        total = (len(lines[0]) - 1) * (len(lines[1]) - 1)
        print(f"drc_windows: {counts['instances']} instances and {counts['shapes']} top-level shapes differ, "
              f"{len(squares)} of {total} windows to check, {time.time() - started:.1f} s")
        stock = stock_rules()
        script = deck(out)
        runs = []
        for at, windows in enumerate(jobs(squares, lines, arguments.group)):
            for label, (_, top) in (("start", start), ("result", result)):
                runs.append((label, windows, clip(top, windows, out / f"{label}{at}.gds")))
        print(f"drc_windows: {len(runs)} clips written, {time.time() - started:.1f} s")
        markers = {"start": collections.Counter(), "result": collections.Counter()}
        rules = set()
        with concurrent.futures.ThreadPoolExecutor(max(1, arguments.j)) as pool:
            futures = [pool.submit(run_deck, script, gds, arguments.minutes) for _, _, gds in runs]
            for (label, windows, _), future in zip(runs, futures):
                declared, found = future.result()
                rules |= declared
                markers[label].update(marker for marker in found if any(db.DBox(*marker[1:]).touches(window) for window in windows))
    except CannotRun as error:
        print(f"drc_windows: cannot run: {error}")
        (out / "summary.tsv").write_text(f"figure\tvalue\nerror\t{error}\n")
        return 2
    # A marker in a rule that stock blocks break is listed and not judged, as in signoff's own DRC check.
    added = markers["result"] - markers["start"]
    gone = markers["start"] - markers["result"]
    new = collections.Counter({marker: count for marker, count in added.items() if marker[0] not in stock})
    noted = collections.Counter({marker: count for marker, count in added.items() if marker[0] in stock})
    with open(out / "new.tsv", "w") as stream:
        stream.write("rule\tx1_um\ty1_um\tx2_um\ty2_um\tjudged\n")
        for marker in sorted(added.elements()):
            stream.write("\t".join(map(str, marker)) + f"\t{'no' if marker[0] in stock else 'yes'}\n")
    by_rule = collections.Counter(marker[0] for marker in new.elements())
    by_stock_rule = collections.Counter(marker[0] for marker in noted.elements())
    with open(out / "summary.tsv", "w") as stream:
        stream.write("figure\tvalue\n")
        for name, value in (("windows", len(squares)), ("die_windows", total), ("clips", len(runs) // 2), ("rules", len(rules)),
                            ("start_markers", sum(markers["start"].values())), ("result_markers", sum(markers["result"].values())),
                            ("new_markers", sum(new.values())), ("new_stock_markers", sum(noted.values())),
                            ("gone_markers", sum(gone.values())), ("seconds", round(time.time() - started, 1))):
            stream.write(f"{name}\t{value}\n")
        for name, count in sorted(by_rule.items()):
            stream.write(f"new/{name}\t{count}\n")
        for name, count in sorted(by_stock_rule.items()):
            stream.write(f"stock/{name}\t{count}\n")
    print(f"drc_windows: {sum(markers['result'].values())} markers in the result's windows, {sum(markers['start'].values())} at the start, "
          f"{sum(new.values())} new ({', '.join(f'{name} {count}' for name, count in sorted(by_rule.items())) or 'none'}), "
          f"{sum(noted.values())} new in stock rules ({', '.join(f'{name} {count}' for name, count in sorted(by_stock_rule.items())) or 'none'}), "
          f"{sum(gone.values())} gone, wall {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
