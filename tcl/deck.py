import argparse
import collections
import concurrent.futures
import hashlib
import re
import sys
import time
from pathlib import Path

# The judge's window deck lays out the windows, clips and the kept clips of the start, and its grouping is used as is.
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "judge"))
try:
    import drc_windows as windows
except ImportError as error:
    print(f"deck: cannot run: the judge's window deck does not load ({error})")
    sys.exit(2)

import klayout.db as db

CannotRun = windows.CannotRun
ROUTING = re.compile(r"[MV][1-9]")
# A spacing marker comes as one edge on each of the two shapes, so each edge is widened to reach the other one across
# the gap of adjacent tracks (24 nm on M4).
REACH = 0.03
# Layers that the cells draw, M1 among them. A marker on them is laid on the changed cells that it touches.
CELL_LAYERS = {"WELL", "FIN", "GATE", "GCUT", "ACTIVE", "SDT", "NSELECT", "PSELECT", "LVT", "SLVT", "LIG", "LISD", "V0", "M1"}


# RULES
# Every statement after the deck's own setup is one line: a layer built for later rules, an output, or a forget.
def cut_deck(folder, rules):
    text = windows.deck(folder).read_text()
    head, marker, body = text.partition('info("DRC section")')
    if not marker:
        raise CannotRun("the flow's deck has no DRC section")
    body = body.split("\nif OFFGRID")[0].replace(f'puts "{windows.FINISHED}"', "")
    built, outputs = {}, []
    for line in body.splitlines():
        statement = line.strip()
        if not statement or statement.startswith("#"):
            continue
        if re.fullmatch(r"[a-z_0-9]+\.forget", statement):
            continue
        assigned = re.match(r"^\(?\s*([a-z_0-9]+)(?:\s*,\s*([a-z_0-9]+))?\s*\)?\s*=(?!=)", statement)
        if assigned and ".output(" not in statement:
            for name in filter(None, assigned.groups()):
                built[name] = statement
            continue
        output = re.search(r'\.output\(\s*"([^"]*)"', statement)
        if not output:
            raise CannotRun(f"a line of the flow's deck is not understood: {statement[:120]}")
        outputs.append((windows.rule(output.group(1)), statement))
    kept = [statement for name, statement in outputs if name in rules]
    missing = rules - {name for name, _ in outputs}
    if missing:
        raise CannotRun(f"the flow's deck has no rule {', '.join(sorted(missing))}")

    # the layers that the kept outputs need, in the deck's order
    needed = set()

    def need(statement):
        for word in re.findall(r"\b[a-z_][a-z_0-9]*\b", statement):
            if word in built and word not in needed:
                needed.add(word)
                need(built[word])

    for statement in kept:
        need(statement)
    lines = []
    for statement in dict.fromkeys(built[name] for name in built if name in needed):
        lines.append(statement)
    path = Path(folder) / "stock.drc"
    path.write_text(head + marker + "\n" + "\n".join(lines + kept) + f'\nputs "{windows.FINISHED}"\n')
    return path


# SOURCES
# The round's DEF, read with the platform's technology, names the net of every wire and patch. Vias come as cells
# without a net, so a via takes the nets whose wires meet its centre.
def layout_with_nets(definition, technology):
    tech = db.Technology()
    try:
        tech.load(str(technology))
    except RuntimeError as error:
        raise CannotRun(f"{technology} is not a readable technology: {str(error)[:200]}")
    options = tech.load_layout_options
    options.lefdef_config.net_property_name = 1
    options.lefdef_config.instance_property_name = 2
    layout = db.Layout()
    try:
        layout.read(str(definition), options)
    except RuntimeError as error:
        raise CannotRun(f"{definition} is not a readable DEF: {str(error)[:200]}")
    return layout, layout.top_cell()


def net_name(value):
    return str(value).replace("\\", "")


def routing_nets(layout, top, via):
    found = set()
    probe = db.DBox(via.dbbox().center(), via.dbbox().center()).enlarged(0.001).to_itype(layout.dbu)
    for index in layout.layer_indexes():
        if via.cell.shapes(index).is_empty() or not ROUTING.fullmatch(layout.get_info(index).name or ""):
            continue
        shapes = top.begin_shapes_rec_touching(index, probe)
        shapes.max_depth = 0
        while not shapes.at_end():
            if shapes.shape().property(1) is not None:
                found.add(net_name(shapes.shape().property(1)))
            shapes.next()
    return found


def sources(marker, layout, top, changed, masters):
    box = db.DBox(*marker[1:]).enlarged(REACH)
    parts = set(marker[0].split("."))
    found = set()
    for index in layout.layer_indexes():
        if layout.get_info(index).name not in parts or not ROUTING.fullmatch(layout.get_info(index).name):
            continue
        shapes = top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu))
        while not shapes.at_end():
            if shapes.path():
                found |= {f"net:{name}" for name in routing_nets(layout, top, shapes.path()[0].inst())}
            elif shapes.shape().property(1) is not None:
                found.add(f"net:{net_name(shapes.shape().property(1))}")
            shapes.next()
    if parts & CELL_LAYERS:
        for instance in top.each_inst():
            name = instance.property(2)
            if name is None or net_name(name) not in changed or instance.cell.name not in masters:
                continue
            if (instance.dcplx_trans * masters[instance.cell.name]).touches(box):
                found.add(f"inst:{net_name(name)}")
    return sorted(found)


def touches_any(marker, others):
    box = db.DBox(*marker[1:])
    return any(db.DBox(*other[1:]).touches(box) for other in others)


# A marker line as markers.txt holds it: RULE deck {SOURCES} X0 Y0 X1 Y1.
def read_markers(path):
    found = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        head, *corners = line.strip().rsplit(" ", 4)
        rule = head.split(" ", 1)[0].strip("{}")
        try:
            box = tuple(float(value) for value in corners)
        except ValueError:
            box = ()
        if len(box) != 4 or not head.startswith(f"{head.split(' ', 1)[0]} deck {{"):
            raise CannotRun(f"a line of {path} does not parse: {line[:120]}")
        found.append((line.strip(), (rule, *box)))
    return found


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s{}\[\]$\\\"]", text) or not text else text


def main():
    parser = argparse.ArgumentParser(description="the flow's deck, rules that stock blocks break, on a round's changed windows")
    parser.add_argument("start")
    parser.add_argument("round")
    parser.add_argument("--def", dest="definition", required=True, help="the round's DEF")
    parser.add_argument("--tech", required=True, help="the KLayout technology that streamed the round")
    parser.add_argument("--changed", required=True, help="the instances that the round changed, one a line")
    parser.add_argument("--cache", required=True, help="a folder for the start's clips")
    parser.add_argument("--out", required=True)
    parser.add_argument("-j", type=int, default=1)
    parser.add_argument("--group", type=int, default=8)
    parser.add_argument("--minutes", type=float, default=30)
    parser.add_argument("--since", help="the round's GDS before a repair: only the clips where it differs are run again")
    parser.add_argument("--previous", help="the new markers found before the repair, kept outside the clips run again")
    arguments = parser.parse_args()
    started = time.time()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("*.gds")) + list(out.glob("*.lyrdb")) + [out / "markers.txt", out / "summary.tsv"]:
        old.unlink(missing_ok=True)
    try:
        rules = windows.stock_rules()
        script = cut_deck(out, rules)
        start, result = windows.read(arguments.start), windows.read(arguments.round)
        if bool(arguments.since) != bool(arguments.previous):
            raise CannotRun("--since and --previous go together")
        boxes, counts = windows.differences(windows.read(arguments.since) if arguments.since else start, result)
        squares, lines = windows.touched(boxes, start[1].dbbox(), start[0].dbu)
        groups = windows.jobs(squares, lines, arguments.group)
        previous = read_markers(arguments.previous) if arguments.previous else []
        # The kept clips of the start hold this cut's markers only, so the cut is part of their stamp.
        cut = hashlib.sha256(script.read_bytes()).hexdigest()[:16]
        cache = windows.open_cache(arguments.cache, arguments.start, f"{arguments.group} {cut}")
        runs, kept = [], {}
        for key, places in groups:
            found = windows.cached(cache, key)
            if found:
                kept[key] = found
            else:
                runs.append(("start", key, windows.clip(start[1], places, out / f"start{key}.gds")))
            runs.append(("round", key, windows.clip(result[1], places, out / f"round{key}.gds")))
        print(f"deck: {counts['instances']} instances and {counts['shapes']} top-level shapes differ, {len(squares)} windows "
              f"in {len(groups)} clips, {len(kept)} of the start's kept, {len(runs)} to run, {time.time() - started:.1f} s")
        found = {"start": [], "round": []}
        with concurrent.futures.ThreadPoolExecutor(max(1, arguments.j)) as pool:
            futures = [pool.submit(windows.run_deck, script, gds, arguments.minutes) for _, _, gds in runs]
            for (label, key, _), future in zip(runs, futures):
                declared, markers = future.result()
                if declared != rules:
                    raise CannotRun(f"the deck reported {len(declared)} rules where {len(rules)} were run")
                if label == "start":
                    windows.keep(cache, key, (declared, markers))
                    kept[key] = (declared, markers)
                else:
                    found["round"] += windows.inside(markers, dict(groups)[key])
        for key, (_, markers) in kept.items():
            found["start"] += windows.inside(markers, dict(groups)[key])
        checked = time.time() - started

        # A marker of the round is new unless the start has one of the same rule on an overlapping or touching box.
        left = collections.Counter(found["round"]) - collections.Counter(found["start"])
        by_rule = collections.defaultdict(list)
        for marker in found["start"]:
            by_rule[marker[0]].append(marker)
        new = sorted(marker for marker in left.elements() if not touches_any(marker, by_rule[marker[0]]))

        # REPAIRED CLIPS
        # After a repair only its own clips are run, and a marker found before it stands where no such clip lies.
        rerun = [window for _, places in groups for window in places]
        standing = [entry for entry in previous if not windows.inside([entry[1]], rerun)]

        changed = {name.strip().replace("\\", "") for name in Path(arguments.changed).read_text().splitlines() if name.strip()}
        masters = {cell.name: cell.dbbox() for cell in result[0].each_cell()}
        layout, top = layout_with_nets(arguments.definition, arguments.tech) if new else (None, None)
        named = [set(sources(marker, layout, top, changed, masters)) for marker in new]
        # The two edges of a tip-to-tip marker lie 40 nm apart, beyond the reach, so close markers of a rule share sources.
        for i, marker in enumerate(new):
            for j, other in enumerate(new):
                if i != j and other[0] == marker[0] and db.DBox(*other[1:]).touches(db.DBox(*marker[1:]).enlarged(2 * REACH)):
                    named[i] |= named[j]
        entries = [entry[0] for entry in standing]
        for marker, names in zip(new, named):
            names = sorted(names)
            entries.append(" ".join([tcl_word(marker[0]), "deck", "{" + " ".join(tcl_word(name) for name in names) + "}",
                                     *map(str, marker[1:])]))
    except CannotRun as error:
        print(f"deck: cannot run: {error}")
        (out / "summary.tsv").write_text(f"figure\tvalue\nerror\t{error}\n")
        return 2
    (out / "markers.txt").write_text("".join(entry + "\n" for entry in entries))
    with open(out / "summary.tsv", "w") as stream:
        stream.write("figure\tvalue\n")
        for name, value in (("windows", len(squares)), ("clips", len(groups)), ("rules", len(rules)),
                            ("start_markers", len(found["start"])), ("round_markers", len(found["round"])),
                            ("new_markers", len(entries)), ("standing_markers", len(standing)), ("deck_seconds", round(checked, 1)),
                            ("seconds", round(time.time() - started, 1))):
            stream.write(f"{name}\t{value}\n")
    print(f"deck: {len(found['round'])} markers of {len(rules)} rules in the round's windows, {len(found['start'])} at the start, "
          f"{len(entries)} new ({', '.join(f'{name} {count}' for name, count in sorted(collections.Counter(m[0] for m in new).items())) or 'none'}"
          f"{f' in the clips run, {len(standing)} standing from before' if arguments.since else ''}), "
          f"wall {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
