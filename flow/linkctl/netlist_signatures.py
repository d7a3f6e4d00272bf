#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys
import tempfile

DEPTH = 4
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


class Design:
    def __init__(self, folder):
        self.instances = read_table(os.path.join(folder, "instances.tsv"))
        pins = read_table(os.path.join(folder, "pins.tsv"))
        nets = read_table(os.path.join(folder, "nets.tsv"))
        self.net_name = {int(net["net"]): net["name"] for net in nets}
        self.net_driver = {int(net["net"]): int(net["driver"]) for net in nets}
        self.pin = {}
        self.inst_pins = collections.defaultdict(list)
        self.net_loads = collections.defaultdict(list)
        for row in pins:
            number, inst, net = int(row["pin"]), int(row["inst"]), int(row["net"])
            self.pin[number] = (inst, row["name"], row["dir"], net)
            if inst >= 0:
                self.inst_pins[inst].append(number)
            # A cell's inputs and the block's outputs are a net's loads.
            if net >= 0 and (row["dir"] != "out") == (inst >= 0):
                self.net_loads[net].append(number)
        self.boundary = [bool(BOUNDARY_FLAGS & set(inst["flags"].split(","))) for inst in self.instances]
        # Taps, fillers and decaps have no signature.
        self.cells = [inst for inst, row in enumerate(self.instances) if "physical" not in row["flags"].split(",")]

    def register_name(self, inst, by_instance):
        if by_instance:
            return self.instances[inst]["name"]
        for number in self.inst_pins[inst]:
            _, _, direction, net = self.pin[number]
            if direction != "in" and net >= 0:
                return self.net_name[net]
        return self.instances[inst]["name"]

    def backward(self, inst, depth, names, visited, by_instance):
        for number in self.inst_pins[inst]:
            _, _, direction, net = self.pin[number]
            if direction == "out" or net < 0:
                continue
            driver = self.net_driver.get(net, -1)
            if driver < 0:
                continue
            source, name, _, _ = self.pin[driver]
            if source < 0:
                names.add(name)
            elif self.boundary[source]:
                names.add(self.register_name(source, True) if by_instance else self.net_name[net])
            elif depth < DEPTH and (source, depth + 1) not in visited:
                visited.add((source, depth + 1))
                self.backward(source, depth + 1, names, visited, by_instance)

    def forward(self, inst, depth, names, visited, by_instance):
        for number in self.inst_pins[inst]:
            _, _, direction, net = self.pin[number]
            if direction == "in" or net < 0:
                continue
            for load in self.net_loads[net]:
                sink, name, _, _ = self.pin[load]
                if sink < 0:
                    names.add(name)
                elif self.boundary[sink]:
                    names.add(self.register_name(sink, by_instance))
                elif depth < DEPTH and (sink, depth + 1) not in visited:
                    visited.add((sink, depth + 1))
                    self.forward(sink, depth + 1, names, visited, by_instance)

    def signatures(self, by_instance=False):
        result = {}
        for inst in self.cells:
            row = self.instances[inst]
            backward, forward = set(), set()
            self.backward(inst, 0, backward, set(), by_instance)
            self.forward(inst, 0, forward, set(), by_instance)
            text = f"{family_of(row['master'])}|B:{','.join(sorted(backward))}|F:{','.join(sorted(forward))}"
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


def main():
    parser = argparse.ArgumentParser(
        description="Change-list signatures of an export or a gate-level netlist, and the share of the first design's signatures that the second lacks.")
    parser.add_argument("first", help="export folder or gate-level Verilog")
    parser.add_argument("second", nargs="?", help="the design to compare with")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--registers", choices=["net", "instance"], default="net",
                        help="name a register by its output net, as the tool does, or by its instance")
    parser.add_argument("--out", help="write inst, name, master, signature for the first design")
    arguments = parser.parse_args()
    by_instance = arguments.registers == "instance"

    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as work:
        first = load(arguments.first, arguments.top, work)
        first_signatures = first.signatures(by_instance)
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
        kept = set(second.signatures(by_instance).values())

    groups = collections.Counter()
    vanished = collections.Counter()
    for inst in first.cells:
        group = "register" if first.boundary[inst] else "logic"
        groups[group] += 1
        if first_signatures[inst] not in kept:
            vanished[group] += 1
    total, gone = sum(groups.values()), sum(vanished.values())
    print(f"registers named by {arguments.registers}: {gone} of {total} instances "
          f"({100.0 * gone / total:.2f}%) have a signature that the second design lacks")
    for group in sorted(groups):
        print(f"  {group}: {vanished[group]} of {groups[group]} ({100.0 * vanished[group] / groups[group]:.2f}%)")


if __name__ == "__main__":
    main()
