#!/usr/bin/env python3
"""Clock insertion budget of the derivative's trunk, from the kit's slow-corner Liberty and wire RC.

Generates the budget tables of the specification's clock trunk section for ima_chip_long_delay, and
exits 1 when the margin to the limit is under 0.2 ns. Run: python3 scripts/clock_budget.py [--compare]
"""
import math
import os
import re
import sys
from pathlib import Path

platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
derate = 1.05
limit = 3.5


def liberty_cells(path, names):
    text = path.read_text()
    cells = {}
    for name in names:
        start = text.index(f"cell ({name})")
        end = text.find("\n  cell (", start + 10)
        cells[name] = text[start:end if end > 0 else len(text)]
    return cells


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table(cell, pin, related, kind):
    arcs = re.split(r"\n\s*pin \(", cell)
    body = next(arc for arc in arcs if arc.startswith(f"{pin})") or arc.startswith(f"\"{pin}\")"))
    for timing in body.split("timing ()")[1:]:
        if f'related_pin : "{related}"' not in timing:
            continue
        match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", timing, re.S)
        if match:
            slews = numbers(match.group(1))
            loads = numbers(match.group(2))
            values = numbers(match.group(3))
            rows = [values[i * len(loads):(i + 1) * len(loads)] for i in range(len(slews))]
            return slews, loads, rows
    raise KeyError(f"{pin} from {related}: no {kind}")


def lookup(grid, slew, load):
    slews, loads, rows = grid

    def bracket(axis, value):
        i = max(0, min(len(axis) - 2, next((k - 1 for k, a in enumerate(axis) if a >= value), len(axis) - 2)))
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def pin_cap(cell, pin):
    body = re.split(r"\n\s*pin \(", cell)
    part = next(p for p in body if p.startswith(f"{pin})"))
    return float(re.search(r"\bcapacitance : ([\d.eE-]+)", part).group(1))


class Arc:
    def __init__(self, cell, pin, related):
        self.grids = {kind: table(cell, pin, related, kind)
                      for kind in ("cell_rise", "rise_transition", "cell_fall", "fall_transition")}

    # the edge is the one at the output: a rising edge at the pad falls after each inverter
    def __call__(self, slew, load, edge="rise"):
        return lookup(self.grids[f"cell_{edge}"], slew, load), lookup(self.grids[f"{edge}_transition"], slew, load)


# kit views
macro_view = platform / "lib" / "RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"
stdcell = liberty_cells(platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
                        ["sg13g2_inv_16", "sg13g2_buf_16", "sg13g2_buf_8", "sg13g2_buf_4", "sg13g2_slgcp_1",
                         "sg13g2_mux2_2", "sg13g2_sdfrbp_1"])
io = liberty_cells(platform / "lib" / "sg13g2_io_slow_1p08V_3p0V_125C.lib", ["sg13g2_IOPadIn"])
inv16 = Arc(stdcell["sg13g2_inv_16"], "Y", "A")
buf16 = Arc(stdcell["sg13g2_buf_16"], "X", "A")
buf8 = Arc(stdcell["sg13g2_buf_8"], "X", "A")
buf4 = Arc(stdcell["sg13g2_buf_4"], "X", "A")
gate = Arc(stdcell["sg13g2_slgcp_1"], "GCLK", "CLK")
mux = Arc(stdcell["sg13g2_mux2_2"], "X", "A0")
pad = Arc(io["sg13g2_IOPadIn"], "p2c", "pad")
cap = {"inv16": pin_cap(stdcell["sg13g2_inv_16"], "A"), "buf16": pin_cap(stdcell["sg13g2_buf_16"], "A"),
       "buf8": pin_cap(stdcell["sg13g2_buf_8"], "A"), "buf4": pin_cap(stdcell["sg13g2_buf_4"], "A"),
       "flop": pin_cap(stdcell["sg13g2_sdfrbp_1"], "CLK"), "pad": pin_cap(io["sg13g2_IOPadIn"], "pad"),
       "macro_clock": float(re.search(r"pin\(A_CLK\)\s*\{[^}]*?capacitance\s*:\s*([\d.]+)",
                                      macro_view.read_text()).group(1))}
arcs = {"inv16": (inv16, "sg13g2_inv_16"), "buf16": (buf16, "sg13g2_buf_16")}
flip = {"rise": "fall", "fall": "rise"}

# wire RC in kohm/um and pf/um: the kit's correlated Metal4 figure scaled to the trunk's 0.8 um
# width, with the extra plate capacitance of the width added and no credit for the double spacing
setrc = (platform / "setRC.tcl").read_text()
metal4 = re.search(r"-layer Metal4 -resistance (\S+) -capacitance (\S+)", setrc)
clock_wire = re.search(r"set_wire_rc -clock -resistance (\S+) -capacitance (\S+)", setrc)
lef = (platform / "lef" / "sg13g2_tech.lef").read_text()
m4 = lef[lef.index("LAYER Metal4"):lef.index("END Metal4")]
m4_width = float(re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", m4, re.M).group(1))
m4_plate = float(re.search(r"CPERSQDIST\s+(\S+)\s*;", m4).group(1))
trunk_width = 0.8
trunk_r = float(metal4.group(1)) * m4_width / trunk_width
trunk_c = float(metal4.group(2)) + (trunk_width - m4_width) * m4_plate
tree_r = float(clock_wire.group(1))
tree_c = float(clock_wire.group(2))


def wire(length, r, c, load):
    """Elmore delay of a distributed line into a load, and the slew it adds."""
    elmore = r * length * (c * length / 2 + load)
    return elmore, 2.2 * elmore


def stage(arc, slew, length, r, c, far_load, near_load=0.0):
    delay, out = arc(slew, c * length + far_load + near_load)
    elmore, added = wire(length, r, c, far_load)
    return delay + elmore, math.hypot(out, added)


def tree(slew, reach, sinks):
    """An h-tree of buf_16 over the reach, with a repeater on any arm over 300 um, then fanout-8
    levels down to clusters of eight flops under a buf_4."""
    delay = 0.0
    levels = 0
    branch = reach / 2
    remaining = reach
    while branch >= 100:
        pieces = max(1, math.ceil(branch / 300))
        for piece in range(pieces):
            step, slew = stage(buf16, slew, branch / pieces, tree_r, tree_c, cap["buf16"],
                               branch / pieces * tree_c if piece == pieces - 1 else 0.0)
            delay += step
            levels += 1
        remaining -= branch
        branch /= 2
    leaves = max(1, sinks // 8)
    fanout_levels = max(0, math.ceil(math.log(leaves / 2 ** levels, 8))) if leaves > 2 ** levels else 0
    for level in range(fanout_levels):
        length = max(remaining, 40)
        step, slew = stage(buf8 if level else buf16, slew, length, tree_r, tree_c / 4, 0.0,
                           8 * cap["buf8"] + 8 * length * tree_c * 3 / 4)
        delay += step
        levels += 1
        remaining /= 2
    step, slew = stage(buf8, slew, 40, tree_r, tree_c, 0.0, 8 * cap["buf4"] + 8 * 40 * tree_c)
    delay += step
    before_leaf = slew
    step, slew = stage(buf4, slew, 60, tree_r, tree_c, 0.0, 8 * cap["flop"] + 60 * tree_c)
    delay += step
    return delay, levels + 2, before_leaf, slew


def restoring(edge):
    """The cell after a station that brings the clock back to its rising sense."""
    return "inv16" if edge == "fall" else "buf16"


def station_stage(index, lengths, station, slew, edge, to, arm, macros):
    """Station index (0 south to 3 north) drives its whole net: the next segment and station, its
    tap or, with an arm, two taps, and in a pin channel the macro station. The wire's delay is that
    of the branch to the given load."""
    tap = restoring(edge)
    if index == 3 and arm:
        load = 2 * cap[tap] + 2 * arm * trunk_c
    else:
        load = cap[tap] + 20 * trunk_c
    if index < 3:
        load += trunk_c * lengths[index + 1] + cap[station]
    if macros and index in (1, 2):
        load += cap["inv16"] + 5 * trunk_c
    delay, out = arcs[station][0](slew, load, edge)
    length, far = {"next": (lengths[index + 1] if index < 3 else 0, cap[station]),
                   "tap": (arm if index == 3 and arm else 20, cap[tap]),
                   "macro": (5, cap["inv16"])}[to]
    elmore, added = wire(length, trunk_r, trunk_c, far)
    return delay + elmore, math.hypot(out, added)


def trunk(lengths, station, last, arm, macros):
    """Rows from the pad to the input of station last, and the slew there and the edge at its output."""
    names = ["south station to lower pin channel", "lower to upper pin channel",
             "upper pin channel to north station"]
    driver, slew = buf8(0.0186, cap["pad"])
    delay, slew = stage(pad, slew, lengths[0], trunk_r, trunk_c, cap[station])
    rows = [("``clk`` pad to south station", f"{lengths[0]:,} µm", "sg13g2_IOPadIn", driver + delay)]
    edge = "rise"
    for index in range(last):
        edge = flip[edge] if station == "inv16" else edge
        delay, slew = station_stage(index, lengths, station, slew, edge, "next", arm, macros)
        rows.append((names[index], f"{lengths[index + 1]:,} µm", arcs[station][1], delay))
    edge = flip[edge] if station == "inv16" else edge
    return rows, slew, edge


def budget(lengths, reaches, sinks, tap=3, station="buf16", arm=0, macros=False):
    rows, slew, edge = trunk(lengths, station, tap, arm, macros)
    delay, slew = station_stage(tap, lengths, station, slew, edge, "tap", arm, macros)
    if tap == 3 and arm:
        rows.append(("north station to the west and east taps", f"{arm:,} µm", arcs[station][1], delay))
    else:
        rows.append(("north station into its tap" if tap == 3 else "station into its tap", "20 µm",
                     arcs[station][1], delay))
    tap_arc, tap_name = arcs[restoring(edge)]
    delay, slew = stage(tap_arc, slew, 30, tree_r, tree_c, cap["buf16"])
    rows.append(("tap", "", tap_name, delay))

    reach = reaches[tap] - (arm if tap == 3 else 0)
    count = sinks[tap] // 2 if tap == 3 and arm else sinks[tap]
    leaf, levels, before_leaf, leaf_slew = tree(slew, reach, count)
    rows.append((f"tree below the tap, {levels} levels, {count:,} sinks", f"up to {reach:,} µm",
                 "buf_16 to buf_4", leaf))

    # a clock gate or the clock mux takes the place of one buf_8 level of its branch
    load = 8 * cap["buf4"] + 8 * 40 * tree_c
    gated, _ = gate(before_leaf, load)
    muxed, _ = mux(before_leaf, load)
    plain, _ = buf8(before_leaf, load)
    rows.append(("clock gate or clock mux in place of a buffer", "", "slgcp_1, mux2_2",
                 max(gated, muxed) - plain))
    return rows, leaf_slew


def macro_clock(lengths, channel, feeder):
    """Rows from the pad to the delay buffers' clock pins of pin channel 1 (lower) or 2 (upper): the
    channel's station feeds a macro station, which drives a cell at each side's pair of macros over
    the trunk's wire, and that cell drives the pair's four clock pins 75 um above and below it."""
    rows, slew, edge = trunk(lengths, "inv16", channel, 0, True)
    delay, slew = station_stage(channel, lengths, "inv16", slew, edge, "macro", 0, True)
    rows.append(("channel station into the macro station", "5 µm", "sg13g2_inv_16", delay))
    edge = flip[edge]
    driver = restoring(edge)
    delay, out = inv16(slew, 2 * feeder * trunk_c + 2 * cap[driver], edge)
    elmore, added = wire(feeder, trunk_r, trunk_c, cap[driver])
    slew = math.hypot(out, added)
    rows.append(("macro station to the cell of each pair", f"{feeder:,} µm", "sg13g2_inv_16", delay + elmore))
    arc, name = arcs[driver]
    delay, out = arc(slew, 4 * cap["macro_clock"] + 150 * tree_c)
    elmore, added = wire(75, tree_r, tree_c, 2 * cap["macro_clock"])
    rows.append(("that cell to the four clock pins", "75 µm", name, delay + elmore))
    return rows


def report(title, rows):
    total = sum(row[3] for row in rows)
    print(title)
    for name, length, cells, delay in rows:
        print(f"  {name:52s} {length:>14s} {cells:>16s} {delay:6.3f} ns")
    print(f"  {'total':52s} {'':31s} {total:6.3f} ns")
    print(f"  {'with the 5% late derate':52s} {'':31s} {total * derate:6.3f} ns")
    print(f"  {'margin to the limit':52s} {'':31s} {limit - total * derate:6.3f} ns")
    return total * derate


# lengths: pad to south station, then the three segments; reach of each tap's tree, south to
# north, from the floorplans; sinks below each tap as the tree builder counted them in release 1.0;
# the delay buffers' clock pins lie 694 um either side of the centre on the 592 um centre channel
print(f"trunk wire {trunk_r * 1e3:.3f} ohm/um {trunk_c * 1e3:.4f} ff/um, tree wire {tree_r * 1e3:.3f} ohm/um "
      f"{tree_c * 1e3:.4f} ff/um")
sinks = [3416, 2400, 967, 4380]
base = ([557, 885, 850, 885], [1430, 1055, 1055, 1430], sinks)
derivative = ([506, 1120, 1430, 1120], [1550, 1206, 1206, 1550], sinks)
if "--compare" in sys.argv:
    report("ima_chip, release 1.0's trunk, north band", budget(*base)[0])
    report("ima_chip_long_delay with release 1.0's trunk, north band", budget(*derivative)[0])
    report("ima_chip_long_delay, inverting stations, one north tap", budget(*derivative, station="inv16")[0])
    report("ima_chip_long_delay, buffer stations, two north taps", budget(*derivative, arm=565)[0])
worst = 0.0
leaves = {}
for tap, name in enumerate(["south band", "lower pin channel", "upper pin channel", "north band"]):
    rows, slew = budget(*derivative, tap=tap, station="inv16", arm=565, macros=True)
    leaves[tap] = report(f"ima_chip_long_delay, {name}", rows)
    worst = max(worst, leaves[tap])
    print(f"  slew at the flops {slew:.3f} ns")
for channel, name in [(1, "lower"), (2, "upper")]:
    early = report(f"ima_chip_long_delay, delay buffers' clock pins, {name} pin channel",
                   macro_clock(derivative[0], channel, 694))
    print(f"  ahead of the channel's own leaf tree by {leaves[channel] - early:.3f} ns, "
          f"of the latest tap by {worst - early:.3f} ns")
sys.exit(0 if limit - worst >= 0.2 else 1)
