#!/usr/bin/env python3
"""Logic cells by unit of the synthesized netlists of the releases and the derivative, which gives
the cell-count table of the specification.

A logic cell is a kit standard cell other than a buffer, a tie cell or a pad; macros, fill, decap,
antenna cells and bond pads are left out. Spare-group cells are counted apart. A cell belongs to the
unit whose name it carries (u_core.u_NAME, an array counted as one unit), else to the unit of its
named output net, else to the unit of the cells that it drives, else of the cells that drive it.
With a finished netlist the same rule counts the cells that still carry a synthesized name, and
the cells that the layout added are counted by kind. A functional ECO keeps the names of the
netlist that its layout was built from, which a third netlist gives."""
import os
import re
import sys
from collections import Counter, defaultdict

LEFT_OUT = re.compile(r"^sg13g2_(buf|tie|IOPad|fill|decap|antenna|Corner|Filler)|^bondpad|^RM_|^sealring")
SPARE = re.compile(r"^u_core\.u_spare_cells\.")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|bondpad\w*)\s+(\\\S+|\S+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s(){},]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;")


def clean(name):
    return name.strip().lstrip("\\")


def output_pins(lef_name):
    outputs = defaultdict(set)
    master = pin = None
    for line in open(lef_name):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and master and words[1] == "OUTPUT":
            outputs[master].add(pin)
    return outputs


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if parts[0] != "u_core":
        return "chip top"
    if len(parts) < 3:
        return "u_core"
    return "u_core." + parts[1]


def named(name):
    return not re.fullmatch(r"_\d+_|net\d+|.*_\d+_", name)


def read_netlist(file_name):
    cells = {}
    aliases = {}
    current = None
    for line in open(file_name):
        found = INSTANCE.match(line)
        if found:
            current = clean(found.group(2))
            cells[current] = [found.group(1), {}]
        elif current is not None:
            for pin, net in CONNECTION.findall(line):
                cells[current][1][pin] = clean(net)
            if ");" in line and not CONNECTION.search(line):
                current = None
        found = ASSIGN.match(line)
        if found:
            aliases[clean(found.group(1))] = clean(found.group(2))
    return cells, aliases


def units(cells, aliases, outputs):
    names = defaultdict(set)
    for left, right in aliases.items():
        names[left].add(right)
        names[right].add(left)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for inst, (master, pins) in cells.items():
        for pin, net in pins.items():
            (drivers if pin in outputs.get(master, ()) else loads)[net].append(inst)
    label = {}
    for inst, (master, pins) in cells.items():
        if named(inst):
            label[inst] = unit_of(inst)
            continue
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                for name in [net] + sorted(names[net]):
                    if named(name):
                        label[inst] = unit_of(name)
                        break
            if inst in label:
                break
    for direction in ("loads", "drivers"):
        changed = True
        while changed:
            changed = False
            for inst, (master, pins) in cells.items():
                if inst in label:
                    continue
                votes = Counter()
                for pin, net in pins.items():
                    is_output = pin in outputs.get(master, ())
                    if (direction == "loads") == is_output:
                        for other in (loads if is_output else drivers)[net]:
                            if other in label:
                                votes[label[other]] += 1
                if votes:
                    label[inst] = votes.most_common(1)[0][0]
                    changed = True
    return label


def count(cells, label):
    logic = Counter()
    spare = Counter()
    for inst, (master, pins) in cells.items():
        if SPARE.match(inst):
            spare["all"] += 1
            if not LEFT_OUT.match(master):
                spare["logic rule"] += 1
        elif not LEFT_OUT.match(master):
            logic[label.get(inst, "unplaced in a unit")] += 1
    return logic, spare


def main(arguments):
    lef_name = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    designs = []
    for argument in arguments:
        if argument.startswith("--lef="):
            lef_name = argument.split("=", 1)[1]
        elif "=" in argument:
            name, files = argument.split("=", 1)
            designs.append((name, files.split(",")))
        else:
            sys.exit("usage: cell_count.py [--lef=CELLS.lef] NAME=SYNTH.v[,FINISHED.v[,NAMES.v]] ..")
    if not designs:
        sys.exit("usage: cell_count.py [--lef=CELLS.lef] NAME=SYNTH.v[,FINISHED.v[,NAMES.v]] ..")
    outputs = output_pins(lef_name)

    columns = []
    for name, files in designs:
        cells, aliases = read_netlist(files[0])
        if not cells:
            sys.exit("cell count: no cells in %s" % files[0])
        label = units(cells, aliases, outputs)
        logic, spare = count(cells, label)
        columns.append((name, logic, spare))
        print("cell count: %s: %d logic cells, %d spare-group instances (%d of them logic cells by the rule), %s" %
              (name, sum(logic.values()), spare["all"], spare["logic rule"], files[0]))
        if len(files) > 1:
            finished, finished_aliases = read_netlist(files[1])
            if len(files) > 2:
                cells, aliases = read_netlist(files[2])
                label = units(cells, aliases, outputs)
            kept = {inst: value for inst, value in finished.items() if inst in cells}
            added = {inst: value for inst, value in finished.items() if inst not in cells}
            kept_logic, kept_spare = count(kept, label)
            kinds = Counter()
            for inst, (master, pins) in added.items():
                kind = re.match(r"sg13g2_([a-z]+)", master)
                kinds[kind.group(1) if kind else master] += 1
            print("cell count: %s finished: %d logic cells with a synthesized name, %d spare-group instances, "
                  "%d synthesized instances gone; added by the layout: %s" %
                  (name, sum(kept_logic.values()), kept_spare["all"], len(cells) - len(kept),
                   ", ".join("%s %d" % item for item in sorted(kinds.items(), key=lambda item: -item[1]))))
            columns.append((name + " finished", kept_logic, kept_spare))

    rows = sorted({unit for _, logic, _ in columns for unit in logic},
                  key=lambda unit: (unit == "chip top", unit == "u_core", unit))
    width = max(len(unit) for unit in rows + ["spare groups, all instances"])
    print()
    print("%-*s" % (width, "unit") + "".join("%16s" % name[:15] for name, _, _ in columns))
    for unit in rows:
        print("%-*s" % (width, unit) + "".join("%16d" % logic[unit] for _, logic, _ in columns))
    print("%-*s" % (width, "logic cells") + "".join("%16d" % sum(logic.values()) for _, logic, _ in columns))
    print("%-*s" % (width, "spare groups, all instances") + "".join("%16d" % spare["all"] for _, _, spare in columns))
    print("%-*s" % (width, "spare groups, by the rule") + "".join("%16d" % spare["logic rule"] for _, _, spare in columns))


if __name__ == "__main__":
    main(sys.argv[1:])
