"""Stream a routed DEF to GDS, with each cell's own layout in place of its LEF view.

Run by KLayout's Python: merge_gds.py LYT DEF OUT --lef FILE... --gds FILE... [--empty PATTERN]
"""
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells that may have no layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Paths are given whole, since the technology file would take its LEF paths from the DEF's folder.
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.child_instances() == 0 and not any(fnmatch.fnmatch(cell.name, p) for p in args.empty):
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {layout.cells()} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
