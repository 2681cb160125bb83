#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, using KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--map", required=True, help="the same layer map as a file, for the names in the summary")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # absolute paths, because the reader takes the technology's LEF paths from the DEF's folder and drops vias it cannot find
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]

    layout = db.Layout()
    layout.read(args.design, options)
    top = layout.top_cell()

    # the cells placed in the top cell, each with its own layout
    allow_empty = re.compile(args.allow_empty)
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allow_empty.search(cell.name):
                print(f"no layout for {cell.name}, allowed")
            else:
                empty.append(cell.name)
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # the routing of the top cell by layer, where lost vias would show
    names = {}
    with open(args.map) as handle:
        for line in handle:
            match = re.match(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)", line)
            if match:
                names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    counts = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), str(info))
        count = top.shapes(index).size()
        if count and re.fullmatch(r"[MV]\d", name):
            counts.append(f"{name} {count}")
    print(f"top cell {top.name}: {top.child_instances()} instances; shapes {', '.join(sorted(counts))}")

    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
