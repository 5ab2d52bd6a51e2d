#!/usr/bin/env python3
import csv
import sys

# a derivative keeps the pads, their order and their cells on a die of its own size, so the
# coordinates are compared only as the bond pad's offset from its pad
SAME = ("edge", "position", "signal", "pad", "cell", "orientation")


def read(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def bond_offset(row):
    return (round(float(row["bond_x_um"]) - float(row["x_um"]), 3), round(float(row["bond_y_um"]) - float(row["y_um"]), 3))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py PINS.csv REFERENCE.csv")
    pins = read(sys.argv[1])
    reference = read(sys.argv[2])
    faults = []
    if len(pins) != len(reference):
        faults.append(f"{len(pins)} pads against {len(reference)} in {sys.argv[2]}")
    for row, expected in zip(pins, reference):
        for column in SAME:
            if row[column] != expected[column]:
                faults.append(f"position {expected['position']}: {column} {row[column]}, {expected[column]} expected")
        if bond_offset(row) != bond_offset(expected):
            faults.append(f"position {expected['position']}: bond pad at {bond_offset(row)} from {row['pad']}, "
                          f"{bond_offset(expected)} expected")
    for fault in faults[:20]:
        print(f"pin order: {fault}")
    if faults:
        sys.exit(f"pin order: {len(faults)} differences from {sys.argv[2]}")

    edges = {}
    for row in pins:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    counts = ", ".join(f"{count} {edge}" for edge, count in edges.items())
    print(f"pin order: {len(pins)} pads ({counts}) equal to {sys.argv[2]} in edge, position, signal, pad, cell, "
          f"orientation and bond pad offset; coordinates not compared")


if __name__ == "__main__":
    main()
