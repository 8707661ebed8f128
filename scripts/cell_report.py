"""Hold-buffer share of standard-cell area and SLVT share of cells on a database after the clock tree.

    openroad -python -exit scripts/cell_report.py --odb 6_final.odb [--hold-limit 8] [--slvt-limit 25]

Fill, decap and tap cells are physical only and are counted in neither figure. Hold buffers are the cells that
OpenROAD's hold repair names hold<N>. Exits 1 on a miss or when the database cannot be judged.
"""
import argparse
import re
import sys

import odb

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--hold-limit", type=float, default=8.0, help="percent of standard-cell area")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of cells")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None or db.getChip() is None:
        print(f"FAIL: cannot read {args.odb}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cells = 0
    area = 0.0
    hold_cells = 0
    hold_area = 0.0
    flavours = {}
    tree_buffers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(PHYSICAL_ONLY):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if not match:
            print(f"FAIL: {inst.getName()} has master {name}, of no known threshold voltage")
            return 1
        cell_area = master.getWidth() * master.getHeight() / dbu / dbu
        cells += 1
        area += cell_area
        flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
        if re.fullmatch(r"hold\d+", inst.getName()):
            hold_cells += 1
            hold_area += cell_area
        if inst.getName().startswith("clkbuf_"):
            tree_buffers += 1
    if not cells:
        print("FAIL: no standard cell in the database")
        return 1
    if not tree_buffers:
        print("FAIL: the database has no clock tree, so hold repair has not run and the hold share means nothing")
        return 1

    misses = 0
    hold_share = 100.0 * hold_area / area
    verdict = "ok" if hold_share <= args.hold_limit else "MISS"
    misses += verdict != "ok"
    print(f"hold buffers: {hold_cells} cells, {hold_area:.1f} um2 of {area:.1f} um2 standard-cell area, "
          f"{hold_share:.2f}% (limit {args.hold_limit:g}%)  {verdict}")
    slvt_share = 100.0 * flavours.get("SL", 0) / cells
    verdict = "ok" if slvt_share <= args.slvt_limit else "MISS"
    misses += verdict != "ok"
    mix = ", ".join(f"{flavour}VT {count}" for flavour, count in sorted(flavours.items()))
    print(f"SLVT: {flavours.get('SL', 0)} of {cells} cells, {slvt_share:.2f}% (limit {args.slvt_limit:g}%)  {verdict}"
          f"  [{mix}]")
    print("cell report:", "PASS" if not misses else f"FAIL ({misses} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
