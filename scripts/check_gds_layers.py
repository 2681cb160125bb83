#!/usr/bin/env python3
"""Fail if a GDS has any shape on the layers above the seven-layer stack."""

import argparse
import re
import sys

import klayout.db as db


def layer_numbers(path):
    """GDS layer numbers by name, from the layer map of a KLayout technology file or a map file."""
    numbers = {}
    with open(path) as handle:
        text = handle.read()
    for name, layer in re.findall(r"([\w.]+)\s*:\s*(\d+)/\d+", text):
        numbers.setdefault(name.split(".")[0], set()).add(int(layer))
    return numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True,
                        help="layer map of the full nine-layer platform (.lyt or .map), which names the layers above M7")
    parser.add_argument("--forbid", nargs="+", default=["M8", "M9", "V7", "V8"])
    args = parser.parse_args()

    numbers = layer_numbers(args.layers)
    missing = [name for name in args.forbid if name not in numbers]
    if missing:
        sys.exit(f"{args.layers} does not name {' '.join(missing)}")
    forbidden = {layer: name for name in args.forbid for layer in numbers[name]}

    layout = db.Layout()
    layout.read(args.gds)

    # every cell of the file, since the placed cells carry shapes of their own
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in forbidden:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                key = f"{forbidden[info.layer]} ({info.layer}/{info.datatype})"
                found.setdefault(key, []).append(f"{cell.name} {count}")

    for key, cells in sorted(found.items()):
        print(f"FAIL {key}: {', '.join(cells[:10])}")
    print(f"{args.gds}: {len(found)} of the layers {' '.join(args.forbid)} hold shapes, "
          f"{sum(1 for _ in layout.each_cell())} cells checked")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
