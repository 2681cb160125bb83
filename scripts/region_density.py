#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import flow_setting

STRIP_UM = 5.0
BANKS_PER_ROW = 4
# the two pairs of a row stand back to back, and each channel is wider than its two keep-outs
BACK_TO_BACK_UM = 1.0
ROTATED = {"E", "W", "FE", "FW"}
ROW_LINE = re.compile(r"ROW +\S+ +(\S+) +(-?\d+) +(-?\d+) +(N|S|E|W|FN|FS|FE|FW) +DO +(\d+) +BY +(\d+) +STEP +(\d+) +(\d+) *;")
COMPONENT = re.compile(r"- +(\S+) +(\S+)\s.*?\+ +(PLACED|FIXED|FIRM|COVER) +\( +(-?\d+) +(-?\d+) +\) +(N|S|E|W|FN|FS|FE|FW)\b", re.S)
REGION_TITLES = {
    "band": "band between the rows",
    "east": "east region",
    "east_strip": f"east edge strip, {STRIP_UM:g} um",
    "north_channel_west": "north pin channel, west",
    "north_channel_east": "north pin channel, east",
    "south_channel_west": "south pin channel, west",
    "south_channel_east": "south pin channel, east",
}


class Unreadable(Exception):
    pass


class Unrecognised(Exception):
    pass


def read_lefs(paths):
    sites = {}
    macros = {}
    for path in paths:
        kind = name = None
        size = None
        cell_class = ""
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in ("SITE", "MACRO") and len(words) == 2:
                    kind, name, size, cell_class = words[0], words[1], None, ""
                continue
            if words[0] == "SIZE" and size is None:
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                size = (float(words[1]), float(words[3].rstrip(";")))
            elif words[0] == "CLASS" and not cell_class:
                cell_class = " ".join(words[1:]).rstrip(";").strip()
            elif words == ["END", name]:
                if size is None:
                    raise Unreadable(f"{path}:{number}: {kind.lower()} {name} has no SIZE")
                (sites if kind == "SITE" else macros)[name] = (size, cell_class)
                name = None
        if name is not None:
            raise Unreadable(f"{path}: {kind.lower()} {name} has no END")
    if not macros:
        raise Unreadable("no macros in the LEFs")
    return sites, macros


def section(text, name):
    start = re.search(rf"^{name} +(\d+) *;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < start.end():
        raise Unreadable(f"no {name} section")
    return int(start.group(1)), text[start.end():end]


def read_def(path, sites, macros):
    text = Path(path).read_text()
    if not re.search(r"^END DESIGN\s*$", text[-200:], re.M):
        raise Unreadable("no END DESIGN at its end, so it is cut short")
    units = re.search(r"^UNITS +DISTANCE +MICRONS +(\d+) *;", text, re.M)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = ROW_LINE.fullmatch(line.strip())
        if not match:
            raise Unreadable(f"cannot read '{line.strip()}'")
        site, x, y, _, count, lines, step_x, step_y = match.groups()
        if site not in sites:
            raise Unreadable(f"row site {site} is in none of the LEFs")
        width, height = (round(value * scale) for value in sites[site][0])
        x, y, count, lines = int(x), int(y), int(count), int(lines)
        rows.append((x, y, x + max(count - 1, 0) * int(step_x) + width, y + max(lines - 1, 0) * int(step_y) + height))
    if not rows:
        raise Unreadable("no rows")

    declared, body = section(text, "COMPONENTS")
    components = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.match(statement.strip())
        if not match:
            raise Unreadable(f"component not placed or not readable: '{' '.join(statement.split())[:120]}'")
        name, master, _, x, y, orient = match.groups()
        if master not in macros:
            raise Unreadable(f"{name}: master {master} is in none of the LEFs")
        (width, height), cell_class = macros[master]
        width, height = round(width * scale), round(height * scale)
        if orient in ROTATED:
            width, height = height, width
        x, y = int(x), int(y)
        components.append((name.replace("\\", ""), cell_class, (x, y, x + width, y + height)))
    if len(components) != declared:
        raise Unreadable(f"{len(components)} components read, {declared} declared")
    return scale, rows, components


def derive_regions(rows, components, scale, halo_um):
    halo = round(halo_um * scale)
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    banks = [(name, box) for name, cell_class, box in components if cell_class.startswith("BLOCK")]
    if not banks:
        raise Unreadable("no macros, so there are no bank rows to take the regions from")

    # bank rows, the north one on the M4 track grid, so that its top may stand up to a row below the core top
    edge = min(row[3] - row[1] for row in rows)
    north = sorted((box for _, box in banks if 0 <= core[3] - box[3] < edge), key=lambda box: box[0])
    south = sorted((box for _, box in banks if box[1] == core[1]), key=lambda box: box[0])
    stray = [name for name, box in banks if box not in north and box not in south]
    if stray:
        raise Unrecognised(f"{', '.join(stray[:4])} on neither the north nor the south core edge")
    for side, row in (("north", north), ("south", south)):
        if len(row) != BANKS_PER_ROW:
            raise Unrecognised(f"{len(row)} macros on the {side} core edge, {BANKS_PER_ROW} expected")
        if row[0][0] != core[0]:
            raise Unrecognised(f"the {side} row starts at x {row[0][0] / scale:.3f}, not at the west core edge")
        gaps = [second[0] - first[2] for first, second in zip(row, row[1:])]
        if any(gap < 0 for gap in gaps):
            raise Unrecognised(f"macros of the {side} row overlap")
        if not (gaps[0] > 2 * halo and gaps[2] > 2 * halo and gaps[1] <= BACK_TO_BACK_UM * scale):
            raise Unrecognised(f"the {side} row is not two pairs, each around a channel: gaps of "
                               + ", ".join(f"{gap / scale:.3f}" for gap in gaps) + " um")
    if [box[0] for box in north] != [box[0] for box in south]:
        raise Unrecognised("the north and south rows do not stand over each other")
    north_bottom = max(box[1] for box in north)
    south_top = min(box[3] for box in south)
    if min(box[1] for box in north) != north_bottom or max(box[3] for box in south) != south_top:
        raise Unrecognised("the macros of a row differ in height")

    # regions
    rows_east = max(north[-1][2], south[-1][2]) + halo
    band = (core[0], south_top + halo, rows_east, north_bottom - halo)
    strip_west = core[2] - round(STRIP_UM * scale)
    if band[1] >= band[3]:
        raise Unrecognised("no band between the rows once the keep-outs are left out")
    if rows_east >= strip_west:
        raise Unrecognised("no east region between the rows and the east edge strip")
    regions = {
        "band": band,
        "east": (rows_east, core[1], strip_west, core[3]),
        "east_strip": (strip_west, core[1], core[2], core[3]),
    }
    for side, row in (("north", north), ("south", south)):
        low, high = (north_bottom - halo, core[3]) if side == "north" else (core[1], south_top + halo)
        for part, first in (("west", 0), ("east", 2)):
            regions[f"{side}_channel_{part}"] = (row[first][2], low, row[first + 1][0], high)
    return core, north, south, regions


def occupancy(regions, components):
    totals = {name: {"cells": 0, "taps": 0} for name in list(regions) + ["outside"]}
    for _, cell_class, box in components:
        if not cell_class.startswith("CORE") or cell_class == "CORE SPACER":
            continue
        kind = "taps" if cell_class == "CORE WELLTAP" else "cells"
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        home = next((name for name, (x0, y0, x1, y1) in regions.items() if x0 <= x < x1 and y0 <= y < y1), "outside")
        totals[home][kind] += (box[2] - box[0]) * (box[3] - box[1])
    return totals


def report(def_paths, lef_paths, halo_um):
    sites, macros = read_lefs(lef_paths)
    layouts = []
    first = None
    for path in def_paths:
        try:
            scale, rows, components = read_def(path, sites, macros)
            core, north, south, regions = derive_regions(rows, components, scale, halo_um)
        except Unreadable as error:
            raise Unreadable(f"{path}: {error}") from error
        except Unrecognised as error:
            raise Unrecognised(f"{path}: {error}") from error
        first = first or (scale, regions)
        if (scale, regions) != first:
            raise Unrecognised(f"{path}: the regions differ from those of {def_paths[0]}")
        layouts.append((Path(path).name, occupancy(regions, components), regions))

    # outline of the regions
    um = float(scale)
    square = um * um
    lines = [
        f"core x {core[0] / um:.3f} to {core[2] / um:.3f}, y {core[1] / um:.3f} to {core[3] / um:.3f} um; "
        f"bank rows to x {max(north[-1][2], south[-1][2]) / um:.3f} um, the north row from y {north[0][1] / um:.3f} um "
        f"and the south row to y {south[0][3] / um:.3f} um; keep-out {halo_um:g} um",
        "cells: the standard cells with ties, spares and buffers, each in the region of its centre; taps (CORE WELLTAP) "
        "apart; fill and decap cells (CORE SPACER) and macros left out",
        "density: cells and taps over the region's whole area, its rows and keep-outs; no taps: cells alone",
        "",
        f"{'region':<26} {'x (um)':>18} {'y (um)':>18} {'area (um2)':>11}",
    ]
    for name, box in regions.items():
        lines.append(f"{REGION_TITLES[name]:<26} {box[0] / um:8.3f} to {box[2] / um:7.3f} {box[1] / um:8.3f} to {box[3] / um:7.3f} "
                     f"{(box[2] - box[0]) * (box[3] - box[1]) / square:11.1f}")
    lines.append("")

    # cells by region and layout
    lines.append(f"{'':<26}" + "".join(f"   {label:<38}" for label, _, _ in layouts))
    lines.append(f"{'region':<26}" + f"   {'cells (um2)':>11} {'taps':>7} {'density':>8} {'no taps':>8}" * len(layouts))
    summary = []
    for name, box in list(regions.items()) + [("outside", None)]:
        area = (box[2] - box[0]) * (box[3] - box[1]) if box else 0
        line = f"{REGION_TITLES.get(name, 'outside the regions'):<26}"
        for label, totals, _ in layouts:
            cells = totals[name]["cells"] / square
            taps = totals[name]["taps"] / square
            if box:
                density = 100 * (cells + taps) * square / area
                bare = 100 * cells * square / area
                line += f"   {cells:11.1f} {taps:7.1f} {density:7.1f}% {bare:7.1f}%"
                summary.append(f"region {name} def {label} area {area / square:.1f} cells {cells:.1f} taps {taps:.1f} "
                               f"density {density:.1f} without_taps {bare:.1f}")
            else:
                line += f"   {cells:11.1f} {taps:7.1f} {'':>8} {'':>8}"
                summary.append(f"region outside def {label} cells {cells:.1f} taps {taps:.1f}")
        lines.append(line.rstrip())

    # the band and the east region meet at the end of the rows, so placement can share cells out between them
    joint_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in regions.items() if name in ("band", "east"))
    for label, totals, _ in layouts:
        held = sum(totals[name]["cells"] + totals[name]["taps"] for name in ("band", "east"))
        lines.append(f"{label}: band and east region together {held / square:.1f} of {joint_area / square:.1f} um2, "
                     f"{100 * held / joint_area:.1f}%")
    return "\n".join(lines) + "\n", "\n".join(summary) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_paths", nargs="+", required=True, help="placed or routed DEFs of one floorplan")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--flow", default="flow", help="folder of macros.tcl, which sets the keep-out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)
    try:
        halo = flow_setting(f"{args.flow}/macros.tcl", "halo")
        if halo is None:
            raise Unreadable(f"no halo setting in {args.flow}/macros.tcl")
        table, summary = report(args.def_paths, args.lef, halo)
    except Unrecognised as error:
        print(f"FAIL arrangement not recognised: {error}", file=sys.stderr)
        return 1
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL cannot report: {error}", file=sys.stderr)
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(table + "\n" + summary)
    sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
