"""Runs the kit's DRC decks, the main rules and the extra rules (sg13g2_maximal), on windows cut out
of a GDS, for a quick look at a few places without a whole run of the extra rules.

    $PYTHON_EXE scripts/kit_drc_window.py GDS OUT X,Y [X,Y ...] [--size UM] [--margin UM] [--jobs N]

Each window is SIZE um square, centred on X,Y (um, the top cell's coordinates). The cut takes
MARGIN um more on every side, so that shapes cut open at the window's edge break no rule inside
it; a marker counts when it touches the window itself. The kit's density rules are not run, as a
window holds no whole density window. Markers on the cut margin are counted apart and judge
nothing. The run fails on any counted marker, and on a deck that ends in error, leaves no report
or writes a marker that can't be read.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                       "tech", "drc", "run_drc.py")
NUMBER = r"-?\d+(?:\.\d+)?"


def cut_windows(gds, out, centres, size, margin):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    windows = []
    for index, (x, y) in enumerate(centres):
        inner = db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)
        outer = inner.enlarged(margin, margin)
        clipped = layout.clip(top.cell_index(), outer)
        name = f"window_{index}"
        layout.rename_cell(clipped, name)
        path = os.path.join(out, f"{name}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(clipped)
        options.write_context_info = False
        layout.write(path, options)
        windows.append((name, path, inner))
    return windows


def run_decks(name, path, out, run_mode="flat", threads="2"):
    """the kit's runner with both decks, one after the other; its thread count is set by --density_thr"""
    run_dir = os.path.join(out, name)
    os.makedirs(run_dir, exist_ok=True)
    command = [sys.executable, KIT_DRC, f"--path={path}", f"--topcell={name}", f"--run_dir={run_dir}",
               f"--run_mode={run_mode}", "--no_density", "--mp=1", f"--density_thr={threads}"]
    with open(os.path.join(run_dir, "run.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode, run_dir


def deck_ended(run_dir, name, deck):
    """whether the kit's deck wrote its closing line into its log"""
    log = os.path.join(run_dir, f"{name}_{name}_{deck}.log")
    if not os.path.isfile(log):
        return False
    with open(log, errors="replace") as text:
        return any("completed in" in line for line in text)


def read_markers(report):
    """(rule, bounding box in um) of each marker of one lyrdb report"""
    markers = []
    tree = ElementTree.parse(report)
    for item in tree.getroot().iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        points = []
        for text in values:
            numbers = [float(n) for n in re.findall(NUMBER, text.split(":", 1)[-1])]
            points += list(zip(numbers[0::2], numbers[1::2]))
        if not rule or not points:
            raise ValueError(f"{report}: a marker that can't be read: {rule!r} {values!r}")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        markers.append((rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("centres", nargs="+")
    parser.add_argument("--size", type=float, default=100.0)
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if not os.path.isfile(KIT_DRC):
        raise SystemExit(f"kit drc window: the kit's runner {KIT_DRC} is missing")
    os.makedirs(args.out, exist_ok=True)
    # centres on the kit's 5 nm grid, so that the cut itself lies on it
    centres = [tuple(round(float(v) / 0.005) * 0.005 for v in centre.split(",")) for centre in args.centres]
    windows = cut_windows(args.gds, args.out, centres, args.size, args.margin)

    with ThreadPoolExecutor(args.jobs) as pool:
        runs = list(pool.map(lambda w: run_decks(w[0], w[1], args.out), windows))

    faults = 0
    for (name, _, inner), (code, run_dir), centre in zip(windows, runs, centres):
        # the kit's runner ends with 1 when a deck finds a marker and joins both decks' reports into one
        reports = sorted(f for f in os.listdir(run_dir) if f.endswith("_full.lyrdb"))
        ended = [deck for deck in ("main", "sg13g2_maximal") if deck_ended(run_dir, name, deck)]
        if code not in (0, 1) or len(reports) != 1 or len(ended) != 2:
            print(f"kit drc window: {name} at {centre[0]:.3f},{centre[1]:.3f}: the kit's runner ended with code {code},"
                  f" decks ended: {ended}, reports {reports} ({run_dir}/run.log)")
            faults += 1
            continue
        counted, margin = {}, {}
        for report in reports:
            try:
                markers = read_markers(os.path.join(run_dir, report))
            except (ValueError, ElementTree.ParseError) as error:
                print(f"kit drc window: {name}: {error}")
                faults += 1
                continue
            for rule, box in markers:
                into = counted if box.overlaps(inner) or inner.contains(box.center()) else margin
                into[rule] = into.get(rule, 0) + 1
        listed = ", ".join(f"{rule} {n}" for rule, n in sorted(counted.items())) or "no marker"
        cut = sum(margin.values())
        print(f"kit drc window: {name} at {centre[0]:.3f},{centre[1]:.3f} ({args.size:g} um, main and extra rules):"
              f" {listed}; {cut} markers on the cut margin, not judged")
        faults += sum(counted.values())
    print(f"kit drc window: {len(windows)} windows, {faults} markers or faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
