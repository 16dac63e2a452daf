#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# load_gds.py
# GDS read back by KLayout
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as kdb

TOP_CELL = "davao_scu"


def main():
    parser = argparse.ArgumentParser(description="Read a GDS with KLayout and name its top cell.")
    parser.add_argument("gds")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"views: FAIL {args.gds}: {str(error).splitlines()[0]}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP_CELL]:
        print(f"views: FAIL {args.gds}: top cells {', '.join(tops) or 'none'}, expected {TOP_CELL} alone")
        return 1

    top = layout.cell(TOP_CELL)
    box = top.dbbox()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != TOP_CELL)
    print(f"views: GDS read: {TOP_CELL} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells,"
          f" {len(list(layout.layer_indexes()))} layers, empty cells: {', '.join(empty) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
