#!/usr/bin/env python3
import csv
import os
import re
import struct
import sys
import zlib

if len(sys.argv) != 4:
    sys.exit("usage: spare_map.py LAYOUT.def GROUPS.csv OUT.png")

UM_PER_PIXEL = 8.0
REACH_UM = 300.0
KEEP_OUT_UM = 15.0
KIT_LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
        for x, y, count, step in re.findall(r"^ROW \S+ CoreSite (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
if not rows:
    sys.exit("spare map: no rows in the layout")
core = (min(r[0] for r in rows), min(r[1] for r in rows),
        max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78)

# macros from their placed corner and the kit's outline, turned by their orientation
macros = []
sizes = {}
for name, master, x, y, orient in re.findall(r"- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
    if master not in sizes:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(os.path.join(KIT_LEF, master + ".lef")).read())
        sizes[master] = (float(found.group(1)), float(found.group(2)))
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))

groups = []
with open(sys.argv[2]) as table:
    for record in csv.DictReader(table):
        groups.append((float(record["x_um"]), float(record["y_um"])))
if not groups:
    sys.exit("spare map: no groups read")

columns = int(die[2] / UM_PER_PIXEL)
lines = int(die[3] / UM_PER_PIXEL)
reach = REACH_UM * REACH_UM
image = []
for line in range(lines):
    y = die[3] - (line + 0.5) * UM_PER_PIXEL
    pixels = bytearray()
    for column in range(columns):
        x = (column + 0.5) * UM_PER_PIXEL
        colour = (255, 255, 255)
        if core[0] <= x <= core[2] and core[1] <= y <= core[3]:
            near = any((x - gx) ** 2 + (y - gy) ** 2 <= reach for gx, gy in groups)
            colour = (200, 235, 200) if near else (250, 170, 170)
            # a macro and its keep-out hold no standard cell
            if any(box[0] - KEEP_OUT_UM <= x <= box[2] + KEEP_OUT_UM and box[1] - KEEP_OUT_UM <= y <= box[3] + KEEP_OUT_UM
                   for box in macros):
                colour = (150, 150, 150)
        if any(abs(x - gx) <= 12 and abs(y - gy) <= 12 for gx, gy in groups):
            colour = (0, 0, 160)
        pixels += bytes(colour)
    image.append(pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(line) for line in image)
header = struct.pack(">IIBBBBB", columns, lines, 8, 2, 0, 0, 0)
with open(sys.argv[3], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"spare map: {len(groups)} groups, {len(macros)} macros, {columns} x {lines} pixels in {sys.argv[3]}")
