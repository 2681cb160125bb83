#!/usr/bin/env python3
"""Writes the power straps' track share and the feed points of a routed layout."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from check_targets import STRAP, TRACK_SHARE_LIMITS, Unreadable, on_strap, read_def, read_lef_layers, read_sources, spacing_for, track_share

LAYERS = ("M5", "M6", "M7")
STRIPE_VIA = re.compile(r"(?:ROUTED|NEW) \S+ \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \S+")


# read_def skips a stripe that its pattern does not match, so a garbled one would go uncounted
def check_stripes(def_path):
    inside = False
    with open(def_path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                return
            elif inside and "SHAPE STRIPE" in line:
                text = line.strip().removeprefix("+ ").removesuffix(" ;")
                if not (STRAP.fullmatch(text) or STRIPE_VIA.fullmatch(text)):
                    raise Unreadable(f"{def_path}:{number}: cannot read '{line.strip()}'")
    raise Unreadable(f"{def_path}: no SPECIALNETS section")


def centre(strap, vertical):
    return strap[2] if vertical else strap[3]


def layer_row(name, layer, straps, tracks, die, scale):
    vertical = layer["direction"] == "VERTICAL"
    straps = [strap for strap in straps if (strap[2] == strap[4]) == vertical]
    if not straps:
        raise Unreadable(f"no {layer['direction'].lower()} power straps on {name}")
    widths = {strap[1] for strap in straps}
    if len(widths) != 1:
        raise Unreadable(f"{name} straps of {len(widths)} widths")
    width = widths.pop()

    by_net = {}
    for strap in straps:
        by_net.setdefault(strap[0], {}).setdefault(centre(strap, vertical), strap)
    if set(by_net) != {"VDD", "VSS"}:
        raise Unreadable(f"{name} straps on nets {', '.join(sorted(by_net))}, not VDD and VSS")

    steps = Counter()
    for net, columns in by_net.items():
        positions = sorted(columns)
        steps.update(b - a for a, b in zip(positions, positions[1:]))
    if not steps:
        raise Unreadable(f"a single {name} strap per net, so no pitch")
    pitch, at_pitch = steps.most_common(1)[0]

    # a pair is each vdd strap with the nearest vss strap
    per_pair = Counter()
    for position, strap in by_net["VDD"].items():
        partner = min(by_net["VSS"], key=lambda other: abs(other - position))
        per_pair[track_share(name, layer, [strap, by_net["VSS"][partner]], tracks, die)[1]] += 1

    share, blocked, total = track_share(name, layer, straps, tracks, die)
    limit = TRACK_SHARE_LIMITS.get(name)
    return {
        "layer": name,
        "direction": layer["direction"].lower(),
        "width": width / scale,
        "pitch": pitch / scale,
        "at_pitch": f"{at_pitch} of {sum(steps.values())}",
        "straps": f"{len(by_net['VDD'])} / {len(by_net['VSS'])}",
        "spacing": spacing_for(layer, width / scale),
        "per_pair": " or ".join(str(count) for count in sorted(per_pair)),
        "blocked": f"{blocked} of {total}",
        "share": share,
        "cap": f"{limit:.0f} %" if limit else "none",
        "verdict": "no cap" if limit is None else ("within" if share <= limit else "OVER"),
    }


def feed_row(net, points, straps, scale):
    if not points:
        raise Unreadable(f"no feed points for {net}")
    for point in points:
        if len(point) != 3 or not isinstance(point[0], str):
            raise Unreadable(f"{net} feed point {point} is not [layer, x, y]")
    xs = sorted({round(point[1], 3) for point in points})
    ys = sorted({round(point[2], 3) for point in points})
    x_steps = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
    y_steps = sorted({round(b - a, 3) for a, b in zip(ys, ys[1:])})
    on = sum(point[0] == "M7" and on_strap(point, straps, net, scale) for point in points)
    return {
        "net": net,
        "points": len(points),
        "grid": f"{len(xs)} x {len(ys)}",
        "x_pitch": " ".join(f"{step:.2f}" for step in x_steps) or "-",
        "y_pitch": " ".join(f"{step:.2f}" for step in y_steps) or "-",
        "x_range": f"{xs[0]:.3f} to {xs[-1]:.3f}",
        "y_range": f"{ys[0]:.3f} to {ys[-1]:.3f}",
        "on_straps": f"{on} of {len(points)}",
    }


def table(rows, columns):
    cells = [[title for title, _, _ in columns]]
    cells += [[format(row[key], spec) for _, key, spec in columns] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(columns))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells]


def report(def_path, lef_path, config_path):
    layers = read_lef_layers([lef_path])
    scale, die, tracks, straps, _ = read_def(def_path)
    check_stripes(def_path)
    rows = []
    for name in LAYERS:
        if name not in straps:
            raise Unreadable(f"no power straps on {name}")
        if name not in layers or "direction" not in layers[name]:
            raise Unreadable(f"{lef_path}: no routing layer {name}")
        rows.append(layer_row(name, layers[name], straps[name], tracks, die, scale))
    sources = read_sources(config_path)
    feeds = [feed_row(net, sources.get(net, []), straps.get("M7", []), scale) for net in ("VDD", "VSS")]

    lines = [
        f"Power straps and feed points of {def_path}",
        f"Die {die[2] / scale:.3f} x {die[3] / scale:.3f} um, technology LEF {lef_path}.",
        "",
        "Straps",
        "",
    ]
    lines += table(rows, [
        ("layer", "layer", ""),
        ("direction", "direction", ""),
        ("width um", "width", ".3f"),
        ("pitch um", "pitch", ".2f"),
        ("steps at pitch", "at_pitch", ""),
        ("straps VDD / VSS", "straps", ""),
        ("spacing um", "spacing", ".3f"),
        ("tracks per pair", "per_pair", ""),
        ("tracks blocked", "blocked", ""),
        ("share %", "share", ".1f"),
        ("cap", "cap", ""),
        ("", "verdict", ""),
    ])
    lines += [
        "",
        "The pitch is the most common step between two straps of one net. A track is blocked when a",
        "minimum-width wire on it would come closer to a strap than the spacing shown, which is the one",
        "that scripts/check_targets.py reads from the LEF for the strap's width. The share counts every",
        "blocked track of the die once. M5 has no cap.",
        "",
        f"Feed points, from {config_path} [power] sources",
        "",
    ]
    lines += table(feeds, [
        ("rail", "net", ""),
        ("points", "points", ""),
        ("columns x rows", "grid", ""),
        ("x pitch um", "x_pitch", ""),
        ("y pitch um", "y_pitch", ""),
        ("x um", "x_range", ""),
        ("y um", "y_range", ""),
        ("on own M7 straps", "on_straps", ""),
    ])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    try:
        text = report(args.def_path, args.lef, args.config)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        out.unlink(missing_ok=True)
        print(f"FAIL cannot report: {error}", file=sys.stderr)
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
