"""Runs the kit's DRC decks, the main rules and the extra rules (sg13g2_maximal), on the metal fill of
a whole GDS alone, which takes minutes where the extra rules on the whole GDS take over an hour.

    $PYTHON_EXE scripts/kit_fill_rules.py GDS OUT

The fill layers (datatype 22 of Metal1 to Metal5, TopMetal1 and TopMetal2), of every cell, are
flattened into one cell and checked there. The rules of fill against itself (width, space, largest
size, grid) are judged in full; those of fill against drawn metal are left to the kit's main rules on
the whole GDS, which the sign-off runs, and the density rules to the sign-off too. The run fails on
any marker, and on a deck that ends in error or leaves no report.
"""
import os
import sys
from collections import Counter

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_drc_window import deck_ended, read_markers, run_decks  # noqa: E402

FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
               "TopMetal2": 134}
FILL_DATATYPE = 22


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    gds, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    name = "fill_only"
    target = db.Layout()
    target.dbu = layout.dbu
    cell = target.create_cell(name)
    counts = {}
    for layer_name, number in FILL_LAYERS.items():
        source = layout.find_layer(number, FILL_DATATYPE)
        if source is None:
            raise SystemExit(f"kit fill rules: {gds} has no fill on {layer_name} ({number}/{FILL_DATATYPE})")
        shapes = db.Region(top.begin_shapes_rec(source))
        shapes.merged_semantics = False
        cell.shapes(target.layer(number, FILL_DATATYPE)).insert(shapes)
        counts[layer_name] = shapes.count()
    if os.environ.get("KIT_FILL_FAULT") == "narrow":
        # the check's own fault: one Metal2 fill piece 0.5 um wide, below the kit's 1.0 um, in the
        # die's corner where no fill lies
        corner = top.dbbox()
        narrow = db.DBox(corner.left + 20.0, corner.bottom + 20.0, corner.left + 20.5, corner.bottom + 24.0)
        cell.shapes(target.layer(FILL_LAYERS["Metal2"], FILL_DATATYPE)).insert(narrow)
        print("kit fill rules: a Metal2 fill piece 0.5 um wide added as a fault")
    path = os.path.join(out, f"{name}.gds")
    target.write(path)
    print("kit fill rules: " + ", ".join(f"{n} {c}" for n, c in counts.items()) + f" fill shapes from {gds}")

    code, run_dir = run_decks(name, path, out, run_mode="deep", threads=os.environ.get("KIT_DRC_THREADS", "4"))
    reports = sorted(f for f in os.listdir(run_dir) if f.endswith("_full.lyrdb"))
    ended = [deck for deck in ("main", "sg13g2_maximal") if deck_ended(run_dir, name, deck)]
    if code not in (0, 1) or len(reports) != 1 or len(ended) != 2:
        print(f"kit fill rules: the kit's runner ended with code {code}, decks ended: {ended}, reports {reports}"
              f" ({run_dir}/run.log)")
        return 1
    rules = Counter(rule for rule, _ in read_markers(os.path.join(run_dir, reports[0])))
    listed = ", ".join(f"{rule} {n}" for rule, n in sorted(rules.items())) or "no marker"
    print(f"kit fill rules: main and extra rules on the fill of {gds}: {listed}")
    return 1 if rules else 0


if __name__ == "__main__":
    sys.exit(main())
