#!/usr/bin/env python3
"""Holds a routed layout to the targets that sign-off does not measure."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

TRACK_SHARE_LIMITS = {"M6": 20.0, "M7": 30.0}
FEED_PITCH_UM = 40.0
FEED_TOLERANCE_UM = 0.1
SLVT_LIMIT_PCT = 25.0
STRAP = re.compile(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")


class Unreadable(Exception):
    pass


def read_lef_layers(paths):
    layers = {}
    for path in paths:
        name = None
        table = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                layers.setdefault(name, {})
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
            # spacing table rows give the least width and its spacing, up to the row that ends the table
            elif name and words[:1] == ["PARALLELRUNLENGTH"]:
                table = True
            elif name and table and words[:1] == ["WIDTH"]:
                layers[name].setdefault("wide_spacing", []).append((float(words[1]), float(words[2].rstrip(";"))))
                table = not line.rstrip().endswith(";")
            elif name and words[:1] in (["DIRECTION"], ["WIDTH"], ["SPACING"]) and len(words) >= 2:
                layers[name].setdefault(words[0].lower(), words[1].rstrip(";"))
    return layers


def spacing_for(layer, width):
    spacing = float(layer["spacing"])
    for minimum, value in layer.get("wide_spacing", []):
        if width >= minimum:
            spacing = max(spacing, value)
    return spacing


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        tracks.setdefault((layer, axis), [int(start), int(count), int(step)])
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")] if "SPECIALNETS" in text else ""
    straps = {}
    net = None
    for line in special.splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        # a stripe with two end points is a strap, one with a single point and a via name is a via
        if "SHAPE STRIPE" in line and ") (" in line and not STRAP.search(line):
            raise Unreadable(f"cannot read strap line '{line.strip()}'")
        for layer, width, x1, y1, x2, y2 in STRAP.findall(line):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            straps.setdefault(layer, []).append((net, int(width), int(x1), int(y1), int(x2), int(y2)))
    # every component counts, whatever attributes come before its placement
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable("no COMPONENTS section")
    components = re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{len(components)} components read, {section.group(1)} declared")
    return scale, [int(v) for v in die.groups()], tracks, straps, components


def track_share(layer_name, layer, straps, tracks, die):
    vertical = layer["direction"] == "VERTICAL"
    axis = "X" if vertical else "Y"
    if (layer_name, axis) not in tracks:
        raise Unreadable(f"no {axis} tracks on {layer_name}")
    start, count, step = tracks[(layer_name, axis)]
    positions = [start + index * step for index in range(count)]
    blocked = set()
    wire = float(layer["width"])
    for net, width, x1, y1, x2, y2 in straps:
        if (x1 == x2) != vertical:
            continue
        centre = x1 if vertical else y1
        reach = width / 2 + (spacing_for(layer, width / 1000) + wire / 2) * 1000
        for index, position in enumerate(positions):
            if abs(position - centre) < reach:
                blocked.add(index)
    return 100.0 * len(blocked) / count, len(blocked), count


def on_strap(point, straps, net, scale):
    _, x, y = point
    for strap_net, width, x1, y1, x2, y2 in straps:
        if strap_net != net:
            continue
        half = width / 2 / scale
        if min(x1, x2) / scale - half <= x <= max(x1, x2) / scale + half and min(y1, y2) / scale - half <= y <= max(y1, y2) / scale + half:
            return True
    return False


def config_tables(path):
    """The configuration and every file that it includes, in order."""
    config = tomllib.loads(Path(path).read_text())
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    tables = [config]
    for name in included:
        tables += config_tables(name)
    return tables


def read_sources(path):
    found = [table["power"]["sources"] for table in config_tables(path) if table.get("power", {}).get("sources")]
    if len(found) != 1:
        raise Unreadable(f"{path} and its includes give [power] sources {len(found)} times")
    return found[0]


def pitch_ok(values):
    values = sorted(set(round(v, 3) for v in values))
    steps = [b - a for a, b in zip(values, values[1:])]
    return all(abs(step - FEED_PITCH_UM) <= FEED_TOLERANCE_UM for step in steps), values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    args = parser.parse_args()

    results = []
    try:
        layers = read_lef_layers([args.lef])
        scale, die, tracks, straps, components = read_def(args.def_path)
        for name, limit in TRACK_SHARE_LIMITS.items():
            if name not in straps:
                raise Unreadable(f"no power straps on {name}")
            share, blocked, total = track_share(name, layers[name], straps[name], tracks, die)
            results.append((share <= limit, f"{name} strap track share {share:.1f} % ({blocked} of {total} tracks), limit {limit:.0f} %"))

        sources = read_sources(args.config)
        for net in ("VDD", "VSS"):
            points = sources.get(net, [])
            if not points:
                raise Unreadable(f"no feed points for {net}")
            off = [p for p in points if p[0] != "M7" or not on_strap(p, straps["M7"], net, scale)]
            results.append((not off, f"{net} feed points on its M7 straps: {len(points) - len(off)} of {len(points)}"))
            x_ok, xs = pitch_ok([p[1] for p in points])
            y_ok, ys = pitch_ok([p[2] for p in points])
            width, height = die[2] / scale, die[3] / scale
            covered = xs[0] <= FEED_PITCH_UM and width - xs[-1] <= FEED_PITCH_UM and ys[0] <= FEED_PITCH_UM and height - ys[-1] <= FEED_PITCH_UM
            results.append((x_ok and y_ok and covered,
                            f"{net} feed pitch {FEED_PITCH_UM:.0f} um: {len(xs)} columns, {len(ys)} rows, within {FEED_PITCH_UM:.0f} um of every die edge: {covered}"))

        # fill and tap cells hold no logic and are left out of the share
        cells = [master for master in components if "ASAP7" in master and not master.startswith(("FILLER", "TAPCELL", "DECAP"))]
        if not cells:
            raise Unreadable(f"{args.def_path}: no standard cells")
        slvt = sum(master.endswith("_SL") for master in cells)
        share = 100.0 * slvt / len(cells)
        results.append((share <= SLVT_LIMIT_PCT, f"SLVT share {share:.1f} % ({slvt} of {len(cells)} cells), limit {SLVT_LIMIT_PCT:.0f} %"))
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot judge: {error}")
        print(f"{sum(ok for ok, _ in results)} passed, {len(results) - sum(ok for ok, _ in results) + 1} failed")
        return 1

    for ok, text in results:
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
    failed = sum(not ok for ok, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
