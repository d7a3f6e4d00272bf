import argparse
import bisect
import collections
import concurrent.futures
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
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
        boxes += [old_where[key] if key in old_where else new_where[key] for key in changed]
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
    """Runs of up to size windows along a row, at fixed places on the grid so that a clip of the start can be kept
    and used again for any result. Each run with a chosen window is checked whole."""
    xs, ys = lines
    keys = sorted({(j, i // size) for i, j in squares})
    return [(f"{j}_{k}", [db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(k * size, min((k + 1) * size, len(xs) - 1))])
            for j, k in keys]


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
    """The deck leaves one name blank (M1.S.2, by its description), and runs some names into their description.
    KLayout's report quotes a name that holds spaces, so the blank name comes back as two spaces in quotes."""
    name = (name.strip().strip("'\"").strip() or "M1.S.2").split(" :")[0]
    return name[:len(name) // 2] if name == name[:len(name) // 2] * 2 else name


# The names as KLayout's reports give them, and the rule that each one is judged as. The blank name came back
# quoted from a real report, and was judged as a rule of its own, outside signoff's list of stock rules.
RULE_NAMES = {"'  '": "M1.S.2", "  ": "M1.S.2", "": "M1.S.2", "M4.S.5": "M4.S.5", "'M4.S.5'": "M4.S.5",
              "V1.S.4 : Min. spacing": "V1.S.4", "V0.S.1V0.S.1": "V0.S.1"}


def check_rule_names():
    wrong = {given: rule(given) for given, wanted in RULE_NAMES.items() if rule(given) != wanted}
    for given, got in wrong.items():
        print(f"FAIL  rule name {given!r} read as {got!r}, not {RULE_NAMES[given]!r}")
    if not wrong:
        print(f"PASS  rule_names     {len(RULE_NAMES)} names of the deck's reports read as their rules")
    return 1 if wrong else 0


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
    gds.unlink()
    return rules, markers


def inside(markers, windows):
    return [marker for marker in markers if any(db.DBox(*marker[1:]).touches(window) for window in windows)]


# CACHE
# The start's clips may be run ahead, over the whole die, while the result is still being made. A stamp of the start's
# GDS, the deck and the grouping guards the kept markers.
def stamp(path, group):
    deck_file = Path(os.path.expandvars(DECK))
    # This script is part of the stamp, since the clips keep markers as it read them.
    script = hashlib.sha256(Path(__file__).read_bytes()).hexdigest()[:16]
    return " ".join(str(part) for part in (Path(path).resolve(), Path(path).stat().st_size, Path(path).stat().st_mtime_ns, group,
                                           deck_file.stat().st_mtime_ns if deck_file.exists() else 0, script))


def open_cache(folder, start, group):
    if not folder:
        return None
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    if not (folder / "stamp").exists() or (folder / "stamp").read_text() != stamp(start, group):
        for old in folder.glob("*.tsv"):
            old.unlink()
        (folder / "stamp").write_text(stamp(start, group))
    return folder


def cached(cache, key):
    path = cache and cache / f"{key}.tsv"
    if not path or not path.exists():
        return None
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("rules\t"):
        raise CannotRun(f"{path} is not a kept clip")
    rows = [line.split("\t") for line in lines[1:]]
    return set(lines[0].split("\t")[1:]), [(row[0], *map(float, row[1:])) for row in rows]


def keep(cache, key, found):
    if cache:
        rules, markers = found
        text = "\t".join(["rules", *sorted(rules)]) + "\n" + "".join("\t".join(map(str, marker)) + "\n" for marker in markers)
        (cache / f"{key}.tsv.partial").write_text(text)
        (cache / f"{key}.tsv.partial").rename(cache / f"{key}.tsv")


def main():
    parser = argparse.ArgumentParser(description="the flow's DRC deck on every window where two layouts differ")
    parser.add_argument("start")
    parser.add_argument("result", nargs="?")
    parser.add_argument("--out", required=True)
    parser.add_argument("-j", type=int, default=1)
    parser.add_argument("--group", type=int, default=8, help="windows in one clip")
    parser.add_argument("--minutes", type=float, default=30)
    parser.add_argument("--cache", help="a folder for the start's clips")
    parser.add_argument("--warm", action="store_true", help="run every clip of the start into --cache, and nothing else")
    parser.add_argument("--windows-from", help="check the layout in the windows where this one differs from the start")
    parser.add_argument("--rule-names", action="store_true", help="check how report names are read, and nothing else")
    arguments = parser.parse_args()
    if arguments.rule_names:
        return check_rule_names()
    started = time.time()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("*.gds")) + list(out.glob("*.lyrdb")) + list(out.glob("*.log")) + \
            [out / name for name in ("summary.tsv", "new.tsv", "markers.tsv", "windows.tsv")]:
        old.unlink(missing_ok=True)
    try:
        if arguments.warm == bool(arguments.result) or (arguments.warm and not arguments.cache):
            raise CannotRun("give a result, or --warm with --cache")
        if arguments.windows_from and not arguments.result:
            raise CannotRun("--windows-from needs a layout to check")
        start = read(arguments.start)
        cache = open_cache(arguments.cache, arguments.start, arguments.group)
        outline = start[1].dbbox()
        if arguments.warm:
            lines = grid(outline)
            squares = [(i, j) for i in range(len(lines[0]) - 1) for j in range(len(lines[1]) - 1)]
            layouts = (("start", start),)
            changed = set(squares)
        else:
            result = read(arguments.result)
            boxes, counts = differences(start, result)
            squares, lines = touched(boxes, outline, start[0].dbu)
            print(f"drc_windows: {counts['instances']} instances and {counts['shapes']} top-level shapes differ, "
                  f"{len(squares)} windows touched")
            layouts = (("start", start), ("result", result))
            changed = set(squares)
            if arguments.windows_from:
                boxes, counts = differences(start, read(arguments.windows_from))
                squares = touched(boxes, outline, start[0].dbu)[0]
                print(f"drc_windows: checked in the windows of {arguments.windows_from}, where {counts['instances']} instances and "
                      f"{counts['shapes']} top-level shapes differ from the start")
            print(f"drc_windows: {len(squares)} windows to check")
        total = (len(lines[0]) - 1) * (len(lines[1]) - 1)
        stock = stock_rules()
        script = deck(out)
        groups = jobs(squares, lines, arguments.group)
        # A clip in which the layout does not differ from the start holds the same shapes, so it takes the start's markers.
        same = {key for key, _ in jobs(set(squares) - changed, lines, arguments.group)} - \
            {key for key, _ in jobs(changed, lines, arguments.group)}
        runs, kept = [], {}
        for key, windows in groups:
            for label, (_, top) in layouts:
                found = cached(cache, key) if label == "start" else None
                if found:
                    kept[key] = found
                elif label == "start" or key not in same:
                    runs.append((label, key, clip(top, windows, out / f"{label}{key}.gds")))
        print(f"drc_windows: {len(groups)} clips of {len(squares)} of the die's {total} windows, {len(kept)} of the start's kept, "
              f"{len(same)} the same as the start's, {len(runs)} to run, {time.time() - started:.1f} s")
        markers = {"start": collections.Counter(), "result": collections.Counter()}
        rules = set()
        with concurrent.futures.ThreadPoolExecutor(max(1, arguments.j)) as pool:
            futures = [pool.submit(run_deck, script, gds, arguments.minutes) for _, _, gds in runs]
            for (label, key, _), future in zip(runs, futures):
                found = future.result()
                if label == "start":
                    keep(cache, key, found)
                    kept[key] = found
                else:
                    rules |= found[0]
                    markers["result"].update(inside(found[1], dict(groups)[key]))
        for key, (declared, found) in kept.items():
            rules |= declared
            markers["start"].update(inside(found, dict(groups)[key]))
            if key in same:
                markers["result"].update(inside(found, dict(groups)[key]))
        if arguments.warm:
            print(f"drc_windows: {len(groups)} clips of the start kept in {cache}, wall {time.time() - started:.1f} s")
            return 0
    except CannotRun as error:
        print(f"drc_windows: cannot run: {error}")
        (out / "summary.tsv").write_text(f"figure\tvalue\nerror\t{error}\n")
        return 2
    # A new marker in a rule that stock blocks break is held against the no-edit reroute's markers by the judge, and
    # every other new marker against the start's.
    added = markers["result"] - markers["start"]
    gone = markers["start"] - markers["result"]
    new = collections.Counter({marker: count for marker, count in added.items() if marker[0] not in stock})
    noted = collections.Counter({marker: count for marker, count in added.items() if marker[0] in stock})
    with open(out / "new.tsv", "w") as stream:
        stream.write("rule\tx1_um\ty1_um\tx2_um\ty2_um\tagainst\n")
        for marker in sorted(added.elements()):
            stream.write("\t".join(map(str, marker)) + f"\t{'noedit' if marker[0] in stock else 'start'}\n")
    with open(out / "markers.tsv", "w") as stream:
        stream.write("rule\tx1_um\ty1_um\tx2_um\ty2_um\n")
        for marker in sorted(markers["result"].elements()):
            stream.write("\t".join(map(str, marker)) + "\n")
    with open(out / "windows.tsv", "w") as stream:
        stream.write("column\trow\n")
        for column, row in sorted(squares):
            stream.write(f"{column}\t{row}\n")
    by_rule = collections.Counter(marker[0] for marker in new.elements())
    by_stock_rule = collections.Counter(marker[0] for marker in noted.elements())
    with open(out / "summary.tsv", "w") as stream:
        stream.write("figure\tvalue\n")
        for name, value in (("windows", len(squares)), ("die_windows", total), ("clips", len(groups)), ("rules", len(rules)),
                            ("start_markers", sum(markers["start"].values())), ("result_markers", sum(markers["result"].values())),
                            ("new_markers", sum(new.values())), ("new_stock_markers", sum(noted.values())),
                            ("gone_markers", sum(gone.values())), ("clips_as_start", len(same)),
                            ("seconds", round(time.time() - started, 1))):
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
