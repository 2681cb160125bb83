#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

VT_IMPLANTS = {"R": ("RVTN", "RVTP"), "L": ("LVTN", "LVTP"), "SL": ("SLVTN", "SLVTP")}
ROUTING = [f"M{number}" for number in range(1, 8)]


def obstruction_layers(lines):
    layers = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        if re.match(r"^\s*OBS\b", line):
            inside = True
            continue
        if inside and re.match(r"^\s*END\b", line):
            inside = False
            current = None
            continue
        if inside:
            match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if match:
                current = match.group(1)
                layers.setdefault(current, []).append(number)
            elif current:
                layers[current].append(number)
    return layers


def layout_flavors(def_path):
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"FAIL no components in {def_path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)
    return {match.group(1) for master in masters for match in [re.search(r"_ASAP7_75t_(R|L|SL)$", master)] if match}


def main():
    parser = argparse.ArgumentParser(description="hold a block abstract to the obstructions of its layout")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout that the abstract was written from")
    parser.add_argument("--reference-md5", help="checksum of an earlier abstract with the same pins and outline")
    parser.add_argument("--new-layers", nargs="*", default=[], help="obstruction layers that the earlier abstract lacks")
    parser.add_argument("--implants-may-differ", action="store_true",
                        help="leave the implant obstructions, which follow the thresholds used, out of the comparison")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    layers = obstruction_layers(lines)
    failures = []

    flavors = layout_flavors(args.def_path)
    if not flavors:
        failures.append(f"no standard cell of a known threshold voltage in {args.def_path}")
    for flavor in sorted(flavors):
        for layer in VT_IMPLANTS[flavor]:
            if layer not in layers:
                failures.append(f"the layout has {flavor} cells, but the abstract has no {layer} obstruction")
    for layer in ROUTING:
        if layer not in layers:
            failures.append(f"no {layer} obstruction")
    print(f"abstract obstructions: {' '.join(sorted(layers))}; cells of the layout: {' '.join(sorted(flavors))}")

    if args.reference_md5:
        dropped = set()
        for layer in args.new_layers:
            if layer not in layers:
                failures.append(f"no {layer} obstruction, which is the expected difference from the reference")
            dropped.update(layers.get(layer, []))
        implants = [layer for pair in VT_IMPLANTS.values() for layer in pair if layer in layers]
        if args.implants_may_differ:
            for layer in implants:
                dropped.update(layers[layer])
        left_out = args.new_layers + (implants if args.implants_may_differ else [])
        kept = "\n".join(line for number, line in enumerate(lines) if number not in dropped)
        digest = hashlib.md5(kept.encode()).hexdigest()
        if digest != args.reference_md5:
            failures.append(f"without the {' '.join(left_out)} obstructions the abstract's checksum is {digest}, "
                            f"not the reference's {args.reference_md5}")
        elif all(layer in layers for layer in args.new_layers):
            print(f"equal to the reference but for {len(dropped)} lines of {' '.join(left_out)} obstruction")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
