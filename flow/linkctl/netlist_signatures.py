#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

DEPTH = 4
RULE = 2
BOUNDARY_FLAGS = {"sequential", "macro", "clock_gate"}


def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("#"):
        sys.exit(f"netlist_signatures: {path} has no header")
    columns = lines[1].split("\t")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns):
            sys.exit(f"netlist_signatures: {path}:{number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


def family_of(master):
    match = re.match(r"^(.+?)(x[0-9]+p?[0-9]*(?:DC)?)_ASAP7_75t_([A-Z]+)$", master)
    if match:
        return match.group(1)
    match = re.match(r"^(.+)_ASAP7_75t_([A-Z]+)$", master)
    return match.group(1) if match else "-"


# LIBERTY BUFFERS
# A buffer has one input and one output whose function repeats it, as the
# engine reads it from the same Liberty.
def liberty_buffers(paths):
    buffers = set()
    cell_pattern = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)')
    for path in sorted(set(paths)):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(cell_pattern.finditer(text))
        for index, cell in enumerate(cells):
            body = text[cell.end():cells[index + 1].start() if index + 1 < len(cells) else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            pins = list(pin_pattern.finditer(body))
            directions = []
            function = None
            for number, pin in enumerate(pins):
                group = body[pin.end():pins[number + 1].start() if number + 1 < len(pins) else len(body)]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', group)
                directions.append((pin.group(1), direction.group(1) if direction else "-"))
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                if found and direction and direction.group(1) == "output":
                    function = re.sub(r'[\s"()]', "", found.group(1))
            kinds = sorted(kind for _, kind in directions)
            inputs = [name for name, kind in directions if kind == "input"]
            if kinds == ["input", "output"] and function == inputs[0]:
                buffers.add(cell.group(1))
    return buffers


def platform_liberty():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    return glob.glob(os.path.join(folder, "asap7sc7p5t_*_FF_*.lib*"))


class Design:
    def __init__(self, folder):
        instances = os.path.join(folder, "instances.tsv")
        with open(instances) as handle:
            graph = handle.readline().startswith("#netlist-graph")
        # OpenDB keeps the Verilog escapes that the export's names do not have.
        plain = (lambda name: name.replace("\\", "")) if graph else (lambda name: name)
        self.instances = read_table(instances)
        for row in self.instances:
            row["name"] = plain(row["name"])
        pins = read_table(os.path.join(folder, "pins.tsv"))
        nets = read_table(os.path.join(folder, "nets.tsv"))
        self.net_name = {int(net["net"]): plain(net["name"]) for net in nets}
        self.net_driver = {int(net["net"]): int(net["driver"]) for net in nets}
        self.pin = {}
        self.inst_pins = collections.defaultdict(list)
        self.net_loads = collections.defaultdict(list)
        for row in pins:
            number, inst, net = int(row["pin"]), int(row["inst"]), int(row["net"])
            self.pin[number] = (inst, plain(row["name"]), row["dir"], net)
            if inst >= 0:
                self.inst_pins[inst].append(number)
            # A cell's inputs and the block's outputs are a net's loads.
            if net >= 0 and (row["dir"] != "out") == (inst >= 0):
                self.net_loads[net].append(number)
        flags = [set(inst["flags"].split(",")) for inst in self.instances]
        self.boundary = [bool(BOUNDARY_FLAGS & own) for own in flags]
        self.macro = ["macro" in own for own in flags]
        # Taps, fillers and decaps have no signature.
        self.cells = [inst for inst, row in enumerate(self.instances)
                      if "physical" not in flags[inst] and self.inst_pins[inst]]
        if graph:
            libraries = platform_liberty()
        else:
            libraries = [row["liberty"] for row in read_table(os.path.join(folder, "library.tsv"))]
        buffer_cells = liberty_buffers(libraries)
        self.buffer = [row["master"] in buffer_cells for row in self.instances]

    def register_name(self, inst):
        for number in self.inst_pins[inst]:
            _, _, direction, net = self.pin[number]
            if direction != "in" and net >= 0:
                return self.net_name[net]
        return self.instances[inst]["name"]

    def boundary_name(self, inst, number):
        name = self.instances[inst]["name"]
        if self.macro[inst]:
            return name + "/" + self.pin[number][1][len(name) + 1:]
        return name

    # Rule 2 walks through buffers at no cost. Rule 1 counts them and names a
    # register by its output net.
    def cone(self, inst, forward, rule):
        names = set()
        level = {inst: 0}
        queue = collections.deque([(inst, 0)])
        while queue:
            node, depth = queue.popleft()
            if level[node] < depth:
                continue
            for number in self.inst_pins[node]:
                _, _, direction, net = self.pin[number]
                if net < 0 or direction == ("in" if forward else "out"):
                    continue
                if forward:
                    reached = self.net_loads[net]
                else:
                    driver = self.net_driver.get(net, -1)
                    reached = [driver] if driver >= 0 else []
                for other_pin in reached:
                    other, name, _, _ = self.pin[other_pin]
                    if other < 0:
                        names.add(name)
                        continue
                    if self.boundary[other]:
                        if rule == 1:
                            names.add(self.register_name(other) if forward else self.net_name[net])
                        else:
                            names.add(self.boundary_name(other, other_pin))
                        continue
                    free = rule == 2 and self.buffer[other]
                    following = depth + (0 if free else 1)
                    if following > DEPTH or level.get(other, DEPTH + 1) <= following:
                        continue
                    level[other] = following
                    if free:
                        queue.appendleft((other, following))
                    else:
                        queue.append((other, following))
        return names

    def signatures(self, rule=RULE):
        result = {}
        for inst in self.cells:
            row = self.instances[inst]
            backward = ",".join(sorted(self.cone(inst, False, rule)))
            forward = ",".join(sorted(self.cone(inst, True, rule)))
            text = f"{family_of(row['master'])}|B:{backward}|F:{forward}"
            if rule == 2:
                text = f"{RULE}|{text}"
            result[inst] = hashlib.sha256(text.encode()).hexdigest()[:16]
        return result


def load(source, top, work):
    if os.path.isdir(source):
        return Design(source)
    folder = os.path.join(work, os.path.basename(source) + ".graph")
    environment = dict(os.environ, GRAPH_NETLIST=source, GRAPH_TOP=top, GRAPH_OUT=folder)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist_graph.tcl")
    run = subprocess.run(["openroad", "-exit", "-no_init", script], env=environment,
                         capture_output=True, text=True)
    if run.returncode != 0 or "netlist-graph:" not in run.stdout:
        sys.exit(f"netlist_signatures: OpenROAD could not read {source}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return Design(folder)


# CHANGE LISTS
# Lines of a change list (Tcl) or of the engine's changes.tsv, as kind,
# instance, from master and phase.
def read_changes(path):
    lines = []
    with open(path) as handle:
        text = handle.read().splitlines()
    if text and text[0].startswith("#tympanum-engine"):
        for row in text[2:]:
            fields = row.split("\t")
            lines.append((fields[1], fields[2], fields[3]))
    else:
        for row in text:
            fields = [field[1:-1] if field.startswith("{") else field
                      for field in re.findall(r"\{[^}]*\}|\S+", row)]
            if len(fields) > 3 and fields[0] == "tympanum::change":
                lines.append((fields[1], fields[2], fields[3]))
    return [dict(kind=kind, inst=inst, master=master,
                 phase="swap" if kind in ("swap", "vt_lower") else "physical") for kind, inst, master in lines]


# The matching rule of replay, without the exclusions, which need the second
# design's export: name and signature, or a signature that was unique.
def replay(lines, first, first_signatures, second, second_signatures):
    by_name = {first.instances[inst]["name"]: inst for inst in first.cells}
    shared = collections.Counter(first_signatures.values())
    carriers = collections.defaultdict(list)
    for inst in second.cells:
        carriers[second_signatures[inst]].append(inst)
    outcomes = collections.Counter()
    vanished = collections.Counter()
    for phase in ("physical", "swap"):
        taken = set()
        for line in lines:
            if line["phase"] != phase:
                continue
            if line["inst"] not in by_name:
                sys.exit(f"netlist_signatures: the first design has no instance {line['inst']}")
            signature = first_signatures[by_name[line["inst"]]]
            found = carriers.get(signature, [])
            if not found:
                outcomes["vanished"] += 1
                vanished[re.sub(r"[0-9]+.*$", "", line["inst"]) or "-"] += 1
                continue
            same = [inst for inst in found
                    if line["kind"] == "remove_pair" or second.instances[inst]["master"] == line["master"]]
            named = [inst for inst in same if second.instances[inst]["name"] == line["inst"]]
            if not same:
                outcome, target = "master_changed", None
            elif named:
                outcome, target = "by name", named[0]
            elif shared[signature] != 1:
                outcome, target = "not_unique", None
            elif len(same) > 1:
                outcome, target = "ambiguous", None
            else:
                outcome, target = "by unique signature", same[0]
            if target is not None and target in taken:
                outcome = "ambiguous"
            elif target is not None:
                taken.add(target)
            outcomes[outcome] += 1
    return outcomes, vanished


def main():
    parser = argparse.ArgumentParser(
        description="Change-list signatures of an export or a gate-level netlist, the share of the first design's "
                    "signatures that the second lacks, and how the lines of a change list made on the first would match on the second.")
    parser.add_argument("first", help="export folder or gate-level Verilog")
    parser.add_argument("second", nargs="?", help="the design to compare with")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--rule", type=int, choices=[1, 2], default=RULE,
                        help="2, the engine's rule; 1, the rule before it (registers by output net, buffers counted)")
    parser.add_argument("--changes", action="append", default=[],
                        help="a change list or engine changes.tsv made on the first design (repeatable)")
    parser.add_argument("--out", help="write inst, name, master, signature for the first design")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as work:
        first = load(arguments.first, arguments.top, work)
        first_signatures = first.signatures(arguments.rule)
        if arguments.out:
            with open(arguments.out, "w") as handle:
                handle.write("inst\tname\tmaster\tsignature\n")
                for inst in first.cells:
                    row = first.instances[inst]
                    handle.write(f"{inst}\t{row['name']}\t{row['master']}\t{first_signatures[inst]}\n")
        if not arguments.second:
            print(f"signatures: {len(first_signatures)} instances, {len(set(first_signatures.values()))} distinct")
            return
        second = load(arguments.second, arguments.top, work)
        second_signatures = second.signatures(arguments.rule)

    # ALL CELLS
    kept = collections.Counter(second_signatures.values())
    shared = collections.Counter(first_signatures.values())
    groups = collections.Counter()
    vanished = collections.Counter()
    found_once = 0
    for inst in first.cells:
        group = "register" if first.boundary[inst] else "logic"
        groups[group] += 1
        signature = first_signatures[inst]
        if signature not in kept:
            vanished[group] += 1
        if group == "logic" and shared[signature] == 1 and kept[signature] == 1:
            found_once += 1
    total, gone = sum(groups.values()), sum(vanished.values())
    print(f"rule {arguments.rule}: {gone} of {total} instances ({100.0 * gone / total:.2f}%) have a signature that the second design lacks")
    for group in sorted(groups):
        print(f"  {group}: {vanished[group]} of {groups[group]} ({100.0 * vanished[group] / groups[group]:.2f}%)")
    print(f"  logic with a signature of its own that the second design has once: {found_once} of {groups['logic']} "
          f"({100.0 * found_once / groups['logic']:.2f}%)")

    # CHANGE-LIST LINES
    lines = [line for path in arguments.changes for line in read_changes(path)]
    if not lines:
        return
    outcomes, vanished_names = replay(lines, first, first_signatures, second, second_signatures)
    landed = outcomes["by name"] + outcomes["by unique signature"]
    print(f"rule {arguments.rule}: {landed} of {len(lines)} change-list lines ({100.0 * landed / len(lines):.2f}%) "
          f"match on the second design, exclusions not taken")
    for outcome in ("by name", "by unique signature", "vanished", "master_changed", "not_unique", "ambiguous"):
        print(f"  {outcome}: {outcomes[outcome]} ({100.0 * outcomes[outcome] / len(lines):.2f}%)")
    print("  vanished by name: " + ", ".join(f"{name} {count}" for name, count in vanished_names.most_common()))


if __name__ == "__main__":
    main()
