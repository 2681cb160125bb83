#!/usr/bin/env python3
"""Writes a copy of a DEF in which standard cells take their SLVT twin, in order, until a given share is SLVT."""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^(\s*- \S+ )(\S+_ASAP7_75t_)(R|L|SL)(\s.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--share", type=float, required=True, help="SLVT share to reach, in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.def_path).read_text().splitlines(keepends=True)
    matches = [(index, COMPONENT.match(line)) for index, line in enumerate(lines)]
    # fill and tap cells are not counted, as in the targets check
    cells = [(index, match) for index, match in matches if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP"))]
    if not cells:
        print(f"{args.def_path}: no standard cells")
        return 1
    wanted = int(len(cells) * args.share / 100.0) + 1
    slvt = sum(match.group(3) == "SL" for _, match in cells)
    for index, match in cells:
        if slvt >= wanted:
            break
        if match.group(3) != "SL":
            lines[index] = f"{match.group(1)}{match.group(2)}SL{match.group(4)}\n"
            slvt += 1
    Path(args.out).write_text("".join(lines))
    print(f"slvt copy: {slvt} of {len(cells)} standard cells ({100.0 * slvt / len(cells):.1f} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
