#!/usr/bin/env python3
"""Spare-cell list of a finished layout: one row per cell of every spare group, with its place and
what each of its inputs is tied to."""
import csv
import os
import re
import sys

TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


def input_pins(lef_name):
    pins = {}
    master = pin = None
    for line in open(lef_name):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            pins[master] = []
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
            pins[master].append(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins


def read_def(def_name):
    units = 1000
    components = {}
    nets = {}
    section = None
    net = None
    connecting = False
    for line in open(def_name):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "NETS":
            section = "nets"
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
        elif section == "components" and words[0] == "-":
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                components[words[1]] = (words[2], int(found.group(1)), int(found.group(2)), found.group(3))
        elif section == "nets":
            if words[0] == "-":
                net = words[1]
                nets[net] = []
                connecting = True
                words = words[2:]
            if connecting:
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        connecting = False
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        nets[net].append((words[index + 1], words[index + 2]))
    return units, components, nets


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: spare_list.py FINISHED.def OUT.csv [CELLS.lef]")
    def_name, out_name = arguments[:2]
    lef_name = arguments[2] if len(arguments) > 2 else \
        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    pins = input_pins(lef_name)
    units, components, nets = read_def(def_name)

    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    ties = {}
    for net, connections in nets.items():
        drivers = [inst for inst, pin in connections if components.get(inst, ("",))[0] in TIE_CELLS]
        if drivers:
            ties[net] = drivers[0]

    rows = []
    for inst, (master, x, y, orient) in components.items():
        found = re.match(r"(.*u_spare_cells\.u_group\\?\[(\d+)\\?\])\.", inst)
        if not found:
            continue
        if master not in pins:
            sys.exit("spare list: %s has master %s, which the LEF lacks" % (inst, master))
        tied = []
        for pin in pins[master]:
            net = pin_net.get((inst, pin))
            if net is None:
                tied.append("%s=open" % pin)
            elif net in ties:
                tied.append("%s=%s" % (pin, ties[net].replace("\\", "")))
            else:
                tied.append("%s=net %s" % (pin, net.replace("\\", "")))
        rows.append((int(found.group(2)), inst.replace("\\", ""), master, x / units, y / units, orient, " ".join(tied)))
    if not rows:
        sys.exit("spare list: no instance under u_spare_cells in %s" % def_name)
    rows.sort()

    with open(out_name, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["group", "instance", "master", "x_um", "y_um", "orientation", "inputs"])
        for group, inst, master, x, y, orient, tied in rows:
            writer.writerow([group, inst, master, "%.3f" % x, "%.3f" % y, orient, tied])
    sizes = {}
    for row in rows:
        sizes[row[0]] = sizes.get(row[0], 0) + 1
    print("spare list: %d spare cells of %d groups in %s" % (len(rows), len(sizes), out_name))
    usual = max(set(sizes.values()), key=list(sizes.values()).count)
    odd = ["group %d has %d" % (group, size) for group, size in sorted(sizes.items()) if size != usual]
    if odd:
        sys.exit("spare list: a group has %d cells, but %s" % (usual, ", ".join(odd)))


if __name__ == "__main__":
    main(sys.argv[1:])
