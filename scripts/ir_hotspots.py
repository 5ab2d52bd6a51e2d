#!/usr/bin/env python3
"""Worst static drop of each floorplan area, from the drop analysis' voltage tables.

usage: ir_hotspots.py LAYOUT.def CONFIG.toml IR_DIR

The areas follow the floorplan: the delay-buffer field (two columns of four macros),
the centre channel between the columns (its west end, middle and east end), the strips
between the columns and the core's edges, the pin channels between the macro rows, the
bands to the south and north of the field, the macros' supply pins, and the cells near a
feed point. Each line gives the worst drop of the area on each rail, in mV, and where it
lies. Filler cells carry no current and are left out.
"""
import csv
import os
import re
import sys
import tomllib

KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
# the delay buffers of release 1.0 and 1.1, or of the derivative
FIELDS = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_2048x64_c2_bm_bist")
END_UM = 50.0
JOINT_UM = 200.0


def macro_sizes(masters):
    sizes = {}
    for master in masters:
        path = os.path.join(KIT_LEF, master + ".lef")
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
        if not match:
            sys.exit(f"ir hotspots: no SIZE in {path}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_macros(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.findall(r"- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text)
    if not found:
        sys.exit("ir hotspots: no macros in the DEF")
    sizes = macro_sizes({master for _, master, _, _, _ in found})
    macros = {}
    for name, master, x, y, orient in found:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        macros[name.replace("\\", "")] = (master, (x0, y0, x0 + width, y0 + height))
    return macros


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    macros = read_macros(sys.argv[1])
    config = tomllib.load(open(sys.argv[2], "rb"))
    field = [box for master, box in macros.values() if master in FIELDS]
    if len(field) != 8:
        sys.exit(f"ir hotspots: {len(field)} delay-buffer macros, not 8")
    centre = sum(box[0] + box[2] for box in field) / (2 * len(field))
    west = [box for box in field if box[2] < centre]
    east = [box for box in field if box[0] > centre]
    west_x = (min(b[0] for b in west), max(b[2] for b in west))
    east_x = (min(b[0] for b in east), max(b[2] for b in east))
    field_y = (min(b[1] for b in field), max(b[3] for b in field))
    rows = sorted({(b[1], b[3]) for b in west})
    pin_channels = [(rows[i][1], rows[i + 1][0]) for i in range(len(rows) - 1) if rows[i + 1][0] - rows[i][1] > 60]
    if len(pin_channels) != 2:
        sys.exit(f"ir hotspots: {len(pin_channels)} pin channels between the macro rows, not 2")
    sources = config.get("power", {}).get("sources", {})

    def area(net, instance, x, y):
        if instance in macros:
            return ["supply pins of the delay buffers" if macros[instance][0] in FIELDS
                    else "supply pins of the other macros"]
        names = []
        if y < field_y[0]:
            names.append("south band")
        elif y > field_y[1]:
            names.append("north band")
        elif west_x[1] <= x <= east_x[0]:
            if x < west_x[1] + END_UM:
                names.append("centre channel, west end")
            elif x > east_x[0] - END_UM:
                names.append("centre channel, east end")
            else:
                names.append("centre channel, middle")
        elif x < west_x[0]:
            names.append("west strip")
        elif x > east_x[1]:
            names.append("east strip")
        else:
            for index, (low, high) in enumerate(pin_channels):
                if low <= y <= high:
                    names.append(("lower", "upper")[index] + " pin channel")
        for layer, px, py in sources.get(net, []):
            if abs(px - x) <= JOINT_UM and abs(py - y) <= JOINT_UM:
                names.append("cells within 200 um of a feed point")
                break
        names.append("whole chip")
        return names

    order = ["centre channel, west end", "centre channel, middle", "centre channel, east end",
             "west strip", "east strip", "lower pin channel", "upper pin channel",
             "supply pins of the delay buffers", "supply pins of the other macros",
             "south band", "north band", "cells within 200 um of a feed point", "whole chip"]
    worst = {net: {} for net in ("VDD", "VSS")}
    for net in worst:
        path = os.path.join(sys.argv[3], f"{net}.voltage.csv")
        rows_read = 0
        with open(path) as table:
            records = list(csv.DictReader(table))
        nominal = max(float(r["Voltage"]) for r in records) if net == "VDD" else 0.0
        for record in records:
            instance = record["Instance"].replace("\\", "")
            if record["Terminal"] in ("pad", "vdd", "vss") or instance.startswith("FILLER_"):
                continue
            x = float(record["X location"])
            y = float(record["Y location"])
            volts = float(record["Voltage"])
            drop = (nominal - volts) if net == "VDD" else volts
            rows_read += 1
            for name in area(net, instance, x, y):
                if drop > worst[net].get(name, (-1.0,))[0]:
                    worst[net][name] = (drop, instance, x, y)
        if rows_read == 0:
            sys.exit(f"ir hotspots: no cell rows in {path}")
    for name in order:
        line = [name]
        for net in ("VDD", "VSS"):
            if name not in worst[net]:
                sys.exit(f"ir hotspots: no {net} figure for {name}")
            drop, instance, x, y = worst[net][name]
            line.append(f"{net} {drop * 1000:.2f} mV at {instance} ({x:.0f}, {y:.0f})")
        print(" | ".join(line))


if __name__ == "__main__":
    main()
