#!/usr/bin/env python3
import math
import os
import re
import sys

UTILIZATION = (0.48, 0.56)
# the clock tree, hold cells and repairs of a finished layout add about four points to the placed
# design's figure, so a finished layout (--finished) is held four points higher
FINISHED_UTILIZATION = (0.48, 0.60)
HALO_UM = 10.0
STRIP_UM = 50.0
CENTRE_CHANNEL_UM = 230.0
CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BUFFER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
# the derivative ima_chip_long_delay is told by its delay-buffer macro, and carries spare groups
LONG_DELAY_BUFFER = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
SPARE_REACH_UM = 300.0
EDGES = {
    "west": ["fr_"],
    "east": ["utp_"],
    "north": ["spi_"],
    "south": ["tck", "tms", "tdi", "tdo", "trst_n", "clk", "rst_n", "test_mode", "scan_en"],
}
SUPPLIES = {"west": (2, 2, 1, 1), "east": (2, 2, 1, 1), "north": (1, 1, 1, 1), "south": (1, 1, 1, 1)}
MIDDLE = {"west": "fr_clk", "east": "utp_clk", "south": "clk"}
HALVES = {"west": ("fr_rx_", "fr_tx_"), "east": ("utp_rx_", "utp_tx_")}


def view(library, kind, name):
    copy = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2", kind, name)
    if os.path.exists(copy):
        return copy
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref", library, kind, name)


def read_sizes(buffer):
    files = [view("sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"), view("sg13g2_io", "lef", "sg13g2_io.lef")]
    for macro in [buffer, "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                  "RM_IHPSG13_2P_256x32_c2_bm_bist"]:
        files.append(view("sg13g2_sram", "lef", macro + ".lef"))
    sizes = {}
    for name in files:
        master = None
        for line in open(name):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_def(name):
    text = open(name).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            inst, master, x, y, orient = found.groups()
            components[inst] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name_master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name_master[0]] = (name_master[1], None, None, None)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for entry in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if found:
            nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
    return die, rows, components, nets


def box(components, sizes, inst):
    master, x, y, orient = components[inst]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    arguments = sys.argv[1:]
    finished = "--finished" in arguments
    spares = "--spares" in arguments
    def_name, flow = [argument for argument in arguments if argument not in ("--finished", "--spares")]
    bounds = FINISHED_UTILIZATION if finished else UTILIZATION
    faults = []
    die, rows, components, nets = read_def(def_name)
    buffer = BUFFER
    if any(master == LONG_DELAY_BUFFER for master, *_ in components.values()):
        buffer = LONG_DELAY_BUFFER
        spares = True
        print("check: %s found, so the layout is ima_chip_long_delay's" % LONG_DELAY_BUFFER)
    sizes = read_sizes(buffer)

    # core from the rows
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [inst for inst, (master, *_ ) in components.items() if master.startswith("RM_IHPSG13")]
    pads = {inst: value for inst, value in components.items() if value[0].startswith("sg13g2_IOPad")}
    # fill cells of a finished layout take no part in the utilization
    cells = [inst for inst, (master, *_ ) in components.items()
             if master.startswith("sg13g2_")
             and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "sg13g2_fill_"))]
    unplaced = [inst for inst in cells + macros if components[inst][1] is None]
    if unplaced:
        faults.append("%d instances are not placed, such as %s" % (len(unplaced), unplaced[0]))
        cells = [inst for inst in cells if inst not in unplaced]

    # utilization
    area = sum(sizes[components[inst][0]][0] * sizes[components[inst][0]][1] for inst in cells + macros)
    utilization = area / core_area
    print("check: utilization %.1f%% of a %.0f x %.0f um core" % (100 * utilization, core[2] - core[0], core[3] - core[1]))
    if not bounds[0] <= utilization <= bounds[1]:
        faults.append("utilization %.1f%% outside %.0f-%.0f%%" % (100 * utilization, 100 * bounds[0], 100 * bounds[1]))

    # keep-outs: halo round every macro, edge strips, centre channel
    macro_boxes = {inst: box(components, sizes, inst) for inst in macros}
    intruders = 0
    for inst in cells:
        x0, y0, x1, y1 = box(components, sizes, inst)
        for bx0, by0, bx1, by1 in macro_boxes.values():
            if x0 < bx1 + HALO_UM and bx0 - HALO_UM < x1 and y0 < by1 + HALO_UM and by0 - HALO_UM < y1:
                intruders += 1
                break
    if intruders:
        faults.append("%d cells inside a macro keep-out of %.0f um" % (intruders, HALO_UM))
    for inst, (x0, y0, x1, y1) in macro_boxes.items():
        if x0 < core[0] + STRIP_UM - 0.5 or x1 > core[2] - STRIP_UM + 0.5:
            faults.append("macro %s reaches into an edge strip" % inst)
    centre = (core[0] + core[2]) / 2
    west_edge = max([b[2] for b in macro_boxes.values() if b[2] <= centre] or [core[0]])
    east_edge = min([b[0] for b in macro_boxes.values() if b[0] >= centre] or [core[2]])
    if any(b[0] < centre < b[2] for b in macro_boxes.values()) or east_edge - west_edge < CENTRE_CHANNEL_UM:
        faults.append("centre channel is %.0f um, less than %.0f" % (east_edge - west_edge, CENTRE_CHANNEL_UM))

    # delay buffers: links 0-3 west and 4-7 east, south to north, lower macro of each pair mirrored
    buffers = {}
    for inst in macros:
        found = re.search(r"u_delay_buffer\\?\[(\d)\\?\]", inst)
        if found and components[inst][0] == buffer:
            buffers[int(found.group(1))] = inst
    if sorted(buffers) != list(range(8)):
        faults.append("delay buffers found for links %s" % sorted(buffers))
    else:
        for column in (range(0, 4), range(4, 8)):
            heights = [components[buffers[link]][2] for link in column]
            if heights != sorted(heights):
                faults.append("delay buffers of links %d-%d are not south to north" % (column[0], column[-1]))
            for row, link in enumerate(column):
                want = "FS" if row % 2 == 0 else "N"
                if components[buffers[link]][3] != want:
                    faults.append("delay buffer %d is %s, not %s" % (link, components[buffers[link]][3], want))
                side = macro_boxes[buffers[link]][2] <= centre if link < 4 else macro_boxes[buffers[link]][0] >= centre
                if not side:
                    faults.append("delay buffer %d is on the wrong side of the centre channel" % link)
    for inst in macros:
        if inst in buffers.values():
            continue
        x0, y0, x1, y1 = macro_boxes[inst]
        want = "N" if y0 > (core[1] + core[3]) / 2 else "FS"
        if components[inst][3] != want:
            faults.append("macro %s is %s, its pins facing away from its band" % (inst, components[inst][3]))

    # pads: edges, halves, middles, supplies with a filler on each side
    rings = {"west": [], "east": [], "north": [], "south": []}
    for inst, (master, x, y, orient) in components.items():
        if not master.startswith(("sg13g2_IOPad", "sg13g2_Filler")):
            continue
        width, height = sizes[master]
        if x < die[0] + 330 and y > die[1] + 320 and y < die[3] - 320:
            rings["west"].append((y, inst, master))
        elif x > die[2] - 330 and y > die[1] + 320 and y < die[3] - 320:
            rings["east"].append((y, inst, master))
        elif y > die[3] - 330:
            rings["north"].append((x, inst, master))
        elif y < die[1] + 330:
            rings["south"].append((x, inst, master))
    for edge, ring in rings.items():
        ring.sort()
        signals = [inst for _, inst, master in ring if master.startswith("sg13g2_IOPad") and "IOPadV" not in master
                   and "IOPadIOV" not in master]
        for inst in signals:
            port = inst[len("u_pad_"):]
            if not any(port.startswith(prefix) for prefix in EDGES[edge]):
                faults.append("pad %s is on the %s edge" % (inst, edge))
        counts = tuple(sum(1 for _, _, master in ring if master == "sg13g2_IOPad" + kind)
                       for kind in ("Vdd", "Vss", "IOVdd", "IOVss"))
        if counts != SUPPLIES[edge]:
            faults.append("%s edge has supply pads %s, not %s" % (edge, counts, SUPPLIES[edge]))
        for index, (_, inst, master) in enumerate(ring):
            if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
                before = ring[index - 1][2] if index > 0 else ""
                after = ring[index + 1][2] if index + 1 < len(ring) else ""
                if not (before.startswith("sg13g2_Filler") and after.startswith("sg13g2_Filler")):
                    faults.append("supply pad %s lacks a filler on each side" % inst)
        if edge in MIDDLE:
            order = [inst for _, inst, master in ring if master.startswith("sg13g2_IOPad")]
            place = order.index("u_pad_" + MIDDLE[edge]) if "u_pad_" + MIDDLE[edge] in order else -1
            if abs(place - (len(order) - 1) / 2) > 1:
                faults.append("%s is not in the middle of the %s edge" % (MIDDLE[edge], edge))
            if edge in HALVES:
                south_half = order[:place]
                north_half = order[place + 1:]
                if any(inst[6:].startswith(HALVES[edge][1]) for inst in south_half) or \
                   any(inst[6:].startswith(HALVES[edge][0]) for inst in north_half):
                    faults.append("%s edge mixes receive and transmit halves" % edge)

    # bond pads: one on the outer pin of every pad cell
    bonds = [inst for inst, value in components.items() if value[0] == "bondpad_70x70"]
    for inst in pads:
        if "IO_BOND_" + inst not in components:
            faults.append("pad %s has no bond pad" % inst)
    if len(bonds) != len(pads):
        faults.append("%d bond pads for %d pads" % (len(bonds), len(pads)))

    # scan chains: from the utp_tx_data pads through SCD to the scan output buffers, across repair buffers
    pin_net = {}
    readers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            readers.setdefault(net, []).append((inst, pin))
    scan_flops = {inst for inst, (master, *_ ) in components.items() if re.match(r"sg13g2_sdfrbpq?_\d", master)}

    def scan_end(inst, pin):
        return (pin == "SCD" and inst in scan_flops) or (pin == "A" and re.match(r"u_scan_out_\d$", inst))

    def follow(net, wanted=scan_end):
        found = []
        todo = [(net, 0)]
        while todo:
            net, inversions = todo.pop()
            for inst, pin in readers.get(net, []):
                master = components.get(inst, ("",))[0]
                if wanted(inst, pin):
                    found.append((inst, inversions))
                elif re.match(r"sg13g2_(buf|dlygate\w+)_\d+$", master) and pin == "A":
                    todo.append((pin_net.get((inst, "X")), inversions))
                elif re.match(r"sg13g2_inv_\d+$", master) and pin == "A":
                    todo.append((pin_net.get((inst, "Y")), inversions + 1))
        return found

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        gate = "scan_in_gate_%d" % chain
        start = follow(pin_net.get(("u_pad_utp_tx_data_%d" % chain, "p2c")), lambda inst, pin: inst == gate and pin == "A")
        if len(start) != 1 or start[0][1] % 2:
            faults.append("scan chain %d does not start at the utp_tx_data pad" % chain)
        step = follow(pin_net.get(("scan_in_gate_%d" % chain, "X")))
        flop = None
        length = 0
        while len(step) == 1 and step[0][0] in scan_flops and step[0][0] not in seen:
            if step[0][1] % 2:
                faults.append("scan chain %d inverts before %s" % (chain, step[0][0]))
            flop = step[0][0]
            seen.add(flop)
            length += 1
            step = follow(pin_net.get((flop, "Q")))
        lengths.append(length)
        if [inst for inst, _ in step] != ["u_scan_out_%d" % chain]:
            faults.append("scan chain %d does not end on u_scan_out_%d" % (chain, chain))
        if flop and re.search(r"\.meta(\\?\[\d+\\?\])?\$", flop):
            faults.append("scan chain %d ends on a synchronizer's first stage" % chain)
    print("check: scan chains of %s flops" % lengths)
    if len(seen) != len(scan_flops):
        faults.append("%d scan flops are on no chain" % (len(scan_flops) - len(seen)))
    if lengths and max(lengths) - min(lengths) > max(1, max(lengths) // 100):
        faults.append("scan chains differ in length: %s" % lengths)

    # spare groups: each instance one level below the wrapper is a group; its flop is on a chain with
    # its data input tied, and every standard cell lies within reach of a group's centre
    if spares:
        groups = {}
        for inst in cells:
            found = re.match(r"(.*u_spare_cells\.[^.]+)\.", inst)
            if found:
                groups.setdefault(found.group(1), []).append(inst)
        flops = [inst for members in groups.values() for inst in members if inst in scan_flops]
        chained = [inst for inst in flops if inst in seen]
        print("check: %d spare groups of %d cells, %d spare flops, %d of them on the chains" %
              (len(groups), sum(len(members) for members in groups.values()), len(flops), len(chained)))
        if not groups:
            faults.append("no spare groups under u_spare_cells")
        for name, members in sorted(groups.items()):
            if not [inst for inst in members if inst in scan_flops]:
                faults.append("spare group %s has no scan flop" % name)
        for inst in flops:
            if inst not in seen:
                faults.append("spare flop %s is on no chain" % inst)
            drivers = [other for other, pin in nets.get(pin_net.get((inst, "D")), [])
                       if components.get(other, ("",))[0] in ("sg13g2_tielo", "sg13g2_tiehi")]
            if not drivers:
                faults.append("spare flop %s has its data input untied" % inst)
        centres = []
        for members in groups.values():
            extents = [box(components, sizes, inst) for inst in members]
            centres.append(((min(e[0] for e in extents) + max(e[2] for e in extents)) / 2,
                            (min(e[1] for e in extents) + max(e[3] for e in extents)) / 2))
        worst = (0.0, None)
        beyond = 0
        for inst in cells:
            x0, y0, x1, y1 = box(components, sizes, inst)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            near = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=float("inf"))
            if near > SPARE_REACH_UM:
                beyond += 1
            if near > worst[0]:
                worst = (near, inst)
        print("check: every standard cell within %.1f um of a spare group (limit %.0f um), farthest %s" %
              (worst[0], SPARE_REACH_UM, worst[1]))
        if beyond:
            faults.append("%d standard cells farther than %.0f um from every spare group, such as %s" %
                          (beyond, SPARE_REACH_UM, worst[1]))

    # routing layers in the layout scripts, and no signal wire above them
    for name in sorted(os.listdir(flow)):
        if name.endswith(".tcl"):
            for line in open(os.path.join(flow, name)):
                found = re.match(r"\s*set_routing_layers\s+(.*)", line)
                if found:
                    for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", found.group(1)):
                        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
                            faults.append("%s routes %s nets on %s-%s" % (name, kind, low, high))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", open(def_name).read(), re.M | re.S).group(1)
    if re.search(r"\+ (?:ROUTED|NEW)\s+TopMetal", section):
        faults.append("signal wires on the top metals")

    for fault in faults:
        print("check: " + fault)
    print("check: %s" % ("clean" if not faults else "%d faults" % len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
