#!/usr/bin/env python3
# ----------------------------------------------------------------
# gds_merge.py  Final DEF streamed to GDS with the cells
# ----------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that ship no layout and stay empty")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # Layer map and LEF/DEF options of the platform, with every LEF named by
    # its full path, because the technology's own paths count from the DEF's
    # folder and the vias are lost without a warning when they miss
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # The SRAMs ship as LEF views only, so their cells come in empty and stay
    # so, as black boxes. Drawn from their LEF, each pin lay 24 nm from the
    # macro's own supply bar, which the M4 spacing rule failed.
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and cell.cell_index() != top.cell_index() and cell.name not in args.black_box]
    if empty:
        raise SystemExit(f"gds_merge: {len(empty)} empty cells, such as {empty[0]}")

    layout.write(args.gds_file)
    print(f"gds: {args.gds_file}, {layout.cells()} cells, top {args.top}")


if __name__ == "__main__":
    sys.exit(main())
