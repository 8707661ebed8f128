"""Opens the hand-off GDS in KLayout and holds its top cell to the abstract LEF's outline.

    python3 scripts/read_views_gds.py --gds build/views/lrx_top.gds --lef build/views/lrx_top.lef --top lrx_top
"""
import argparse
import re
import sys

import klayout.db as db


def lef_size(path, top):
    text = open(path).read()
    found = re.search(rf"^MACRO {re.escape(top)}\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no SIZE for MACRO {top}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        width, height = lef_size(args.lef, args.top)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL: {args.gds} has top cells {tops}, not {args.top} alone")
        return 1
    box = layout.top_cell().dbbox()
    print(f"{args.gds}: top cell {args.top}, {layout.cells()} cells, {layout.layers()} layers, "
          f"bounding box {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})")

    # The die boundary is drawn, so the bounding box is the LEF's outline at the origin
    if box.left != 0 or box.bottom != 0 or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        print(f"FAIL: bounding box differs from the LEF's {width:.3f} x {height:.3f} um at the origin")
        return 1
    print("GDS read-back: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
