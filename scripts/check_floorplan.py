#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
# die fixed at RTL freeze, in um
FROZEN_DIE = (177.282, 126.63)
FROZEN_DIE_TOLERANCE = 0.001
# a die within an area limit is rounded down to whole rows and sites
LIMIT_FILL_TOLERANCE = 0.01
CHANNEL = (10.0, 14.0)
TOP_LAYER = 7
BANK_ORIENTATION = {0: "FN", 1: "N", 2: "FN", 3: "N"}
DEF_ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MYR90", "FE": "MXR90"}
PIN_RULES = [
    (("mode_*", "fill_*", "clk", "rst_n", "ed_clk", "ed_rst_n"), "north", "M5"),
    (("recon_*", "pred_*"), "east", "M4"),
    (("scan_*", "test_mode"), "south", "M5"),
]


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, misses, detail=""):
        if misses:
            self.failed += 1
            print(f"FAIL {name}")
            for miss in misses[:20]:
                print(f"       {miss}")
            if len(misses) > 20:
                print(f"       and {len(misses) - 20} more")
        else:
            self.passed += 1
            print(f"ok   {name}{': ' + detail if detail else ''}")


def lef_sizes(paths):
    sizes = {}
    top_layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            top_layers.append(match.group(1))
    return sizes, top_layers


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.M | re.S):
        sections[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return sections


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y, count, lines, step_x, step_y = match.groups()
        x0, y0 = float(x) / units, float(y) / units
        rows.append((x0, y0, x0 + int(count) * float(step_x) / units, y0 + int(lines) * max(float(step_y), 270) / units))
    tracks = set(re.findall(r"^TRACKS\s+[XY]\s+\S+\s+DO\s+\S+\s+STEP\s+\S+\s+LAYER\s+(\S+)", text, re.M))
    sections = def_sections(text)

    components = []
    for statement in sections.get("COMPONENTS", []):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((unescape(name), master, float(x) / units, float(y) / units, orient))

    pins = []
    for statement in sections.get("PINS", []):
        name = unescape(statement.split()[1])
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        pins.append((name, layer.group(1) if layer else None,
                     (float(place.group(1)) / units, float(place.group(2)) / units) if place else None))

    blockages = []
    for statement in sections.get("BLOCKAGES", []):
        if "PLACEMENT" not in statement:
            continue
        match = re.search(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if match:
            blockages.append([float(value) / units for value in match.groups()])

    wired = set()
    for section in ("SPECIALNETS", "NETS"):
        for statement in sections.get(section, []):
            wired.update(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+|V\d+|Pad)", statement))
    return {"die": die, "rows": rows, "tracks": tracks, "components": components, "pins": pins,
            "blockages": blockages, "wired": wired}


def netlist_area(path, sizes):
    cells = 0.0
    macros = 0.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", line)
            if not match or match.group(1) not in sizes:
                continue
            width, height, kind = sizes[match.group(1)]
            if kind.startswith("BLOCK"):
                macros += width * height
            else:
                cells += width * height
    return cells, macros


def flow_setting(path, name, text=False):
    with open(path) as handle:
        match = re.search(r"^set\s+" + name + r"\s+(\S+)", handle.read(), re.M)
    if not match:
        return None
    return match.group(1) if text else float(match.group(1))


def area_limit(path):
    with open(path) as handle:
        match = re.search(r'figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)', handle.read())
    return float(match.group(1)) if match else None


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name or "")
    return int(match.group(1)) if match else None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="hold the placed design and the flow settings to the floorplan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--part", default="ipred", help="the part whose settings are in FLOW/settings/PART.tcl")
    args = parser.parse_args()
    settings = f"{args.flow}/settings/{args.part}.tcl"

    report = Report()
    sizes, routing_layers = lef_sizes(args.lef)
    design = parse_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # flow settings
    utilization_setting = flow_setting(f"{args.flow}/floorplan.tcl", "utilization")
    aspect_setting = flow_setting(f"{args.flow}/floorplan.tcl", "aspect")
    misses = []
    if utilization_setting is None or abs(100 * utilization_setting - UTILIZATION) > 1e-6:
        misses.append(f"utilization setting {utilization_setting}, target {UTILIZATION / 100}")
    if aspect_setting is None or abs(aspect_setting - ASPECT) > 1e-6:
        misses.append(f"aspect setting {aspect_setting}, target {ASPECT}")
    rule = flow_setting(settings, "outline_rule", text=True)
    limit = None
    if rule == "area_limit":
        limit_file = flow_setting(settings, "area_limit_file", text=True)
        limit = area_limit(limit_file) if limit_file else None
        if limit is None:
            misses.append(f"no die_area_um2 goal in {limit_file}")
    elif rule != "utilization":
        misses.append(f"outline rule {rule} in {settings}")
    report.check("floorplan settings", misses, f"utilization {utilization_setting}, aspect {aspect_setting}, outline rule {rule}")

    # outline: the frozen die, or the largest die within the part's area limit
    aspect = die_width / die_height
    report.check("aspect", [f"die {die_width:.3f} x {die_height:.3f} um is {aspect:.3f}"] if abs(aspect - ASPECT) > ASPECT_TOLERANCE else [],
                 f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.3f}")
    die_area = die_width * die_height
    if limit is None:
        moved = abs(die_width - FROZEN_DIE[0]) > FROZEN_DIE_TOLERANCE or abs(die_height - FROZEN_DIE[1]) > FROZEN_DIE_TOLERANCE
        report.check("outline fixed at RTL freeze",
                     [f"die {die_width:.3f} x {die_height:.3f} um, frozen {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um"] if moved else [],
                     f"die {die_width:.3f} x {die_height:.3f} um")
    else:
        misses = []
        if die_area > limit:
            misses.append(f"die {die_area:.1f} um2 over the limit of {limit:.0f} um2")
        if die_area < (1 - LIMIT_FILL_TOLERANCE) * limit:
            misses.append(f"die {die_area:.1f} um2 leaves more than {100 * LIMIT_FILL_TOLERANCE:.0f} % of the limit unused")
        report.check("outline within the area limit", misses,
                     f"die {die_area:.1f} um2, limit {limit:.0f} um2, {100 * die_area / (FROZEN_DIE[0] * FROZEN_DIE[1]):.1f} % of the frozen die")

    # utilization of the synthesized cells and the banks, whose target holds for the frozen outline alone
    cells, macros = netlist_area(args.netlist, sizes)
    utilization = 100 * (cells + macros) / core_area
    placed = sum(sizes[master][0] * sizes[master][1] for _, master, *_ in design["components"] if master in sizes)
    missed = limit is None and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE
    report.check("utilization at the floorplan",
                 [f"{utilization:.2f} %, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}"] if missed else [],
                 f"{utilization:.2f} % (cells {cells:.1f} um2, banks {macros:.1f} um2, core {core_area:.1f} um2); "
                 f"placed with scan, taps and repairs {100 * placed / core_area:.2f} %")

    # bank rows, pairs and orientations
    banks = {}
    for name, master, x, y, orient in design["components"]:
        if master not in sizes or not sizes[master][2].startswith("BLOCK"):
            continue
        match = re.search(r"(above|left)_bank([0-3])", name)
        if not match:
            report.check(f"macro {name}", ["not a bank"])
            continue
        width, height, _ = sizes[master]
        banks[(match.group(1), int(match.group(2)))] = (name, x, y, x + width, y + height, orient)
    misses = []
    if len(banks) != 8:
        misses.append(f"{len(banks)} banks found, 8 expected")
    for (group, index), (name, x0, y0, x1, y1, orient) in sorted(banks.items()):
        if orient != BANK_ORIENTATION[index]:
            misses.append(f"{name} is {DEF_ORIENTATION.get(orient, orient)}, expected {DEF_ORIENTATION[BANK_ORIENTATION[index]]}")
        if group == "above" and abs(y1 - core[3]) > 0.1:
            misses.append(f"{name} top at {y1:.3f}, core top at {core[3]:.3f}")
        if group == "left" and abs(y0 - core[1]) > 0.1:
            misses.append(f"{name} bottom at {y0:.3f}, core bottom at {core[1]:.3f}")
        if index == 0 and abs(x0 - core[0]) > 0.1:
            misses.append(f"{name} at x {x0:.3f}, the row starts at the west core edge {core[0]:.3f}")
        if index == 2 and (group, 1) in banks and not 0 <= x0 - banks[(group, 1)][3] <= 1.0:
            misses.append(f"{name} does not stand back to back with bank 1")
        twin = banks.get(("left" if group == "above" else "above", index))
        if twin and abs(twin[1] - x0) > 0.01:
            misses.append(f"{name} at x {x0:.3f}, its mirror at {twin[1]:.3f}")
    channels = []
    for group in ("above", "left"):
        for first in (0, 2):
            if (group, first) in banks and (group, first + 1) in banks:
                gap = banks[(group, first + 1)][1] - banks[(group, first)][3]
                channels.append((banks[(group, first)][3], banks[(group, first)][2], banks[(group, first + 1)][1], banks[(group, first)][4]))
                if not CHANNEL[0] <= gap <= CHANNEL[1]:
                    misses.append(f"{group} pair {first}/{first + 1}: channel {gap:.3f} um")
    report.check("bank rows, pairs and orientations", misses, f"{len(banks)} banks, {len(channels)} channels")

    # keep-outs
    halo = flow_setting(f"{args.flow}/macros.tcl", "halo") or 0.0
    misses = []
    if halo < 1.0:
        misses.append(f"halo setting {halo} um")
    for name, x0, y0, x1, y1, _ in banks.values():
        grown = (x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3)
        for row in rows:
            if overlaps(row, grown):
                misses.append(f"row at ({row[0]:.3f}, {row[1]:.3f}) within {halo} um of {name}")
    blocked = flow_setting(settings, "channel_blockages")
    for channel in channels if blocked else []:
        if not any(overlaps(blockage, channel) for blockage in design["blockages"]):
            misses.append(f"no placement blockage in the channel at x {channel[0]:.3f}..{channel[2]:.3f}")
    report.check("keep-outs", misses, f"rows {halo} um clear of every bank, {len(design['blockages'])} channel blockages")

    # pins
    misses = []
    north_channels = [(banks[("above", first)][3], banks[("above", first + 1)][1]) for first in (0, 2)
                      if ("above", first) in banks and ("above", first + 1) in banks]
    for name, layer, place in design["pins"]:
        rule = next((rule for rule in PIN_RULES if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule[0])), None)
        if not place:
            misses.append(f"{name} is not placed")
            continue
        x, y = place
        distance = {"north": die_y1 - y, "south": y - die_y0, "east": die_x1 - x, "west": x - die_x0}
        edge = min(distance, key=distance.get)
        if rule is None:
            misses.append(f"{name} has no edge rule")
            continue
        if edge != rule[1] or distance[edge] > 1.0:
            misses.append(f"{name} on the {edge} edge at ({x:.3f}, {y:.3f}), expected {rule[1]}")
        if layer != rule[2]:
            misses.append(f"{name} on {layer}, expected {rule[2]}")
        if name.startswith("fill_") and not any(low <= x <= high for low, high in north_channels):
            misses.append(f"{name} at x {x:.3f} is not above a channel")
        if name.startswith("mode_") and x < die_x0 + die_width / 2:
            misses.append(f"{name} at x {x:.3f} is not in the north-east")
    report.check("pins", misses, f"{len(design['pins'])} signal pins")

    # routing layers
    misses = []
    for layer in sorted(design["tracks"] | design["wired"] | {layer for _, layer, _ in design["pins"] if layer}):
        number = layer_number(layer)
        if number is None or number > TOP_LAYER:
            misses.append(f"{layer} is used in the layout")
    if routing_layers and routing_layers[-1] != f"M{TOP_LAYER}":
        misses.append(f"top routing layer of the technology is {routing_layers[-1]}")
    for path in (f"{args.flow}/setup.tcl", f"{args.flow}/floorplan.tcl", settings):
        with open(path) as handle:
            for low, high in re.findall(r"set_routing_layers.*?-(?:signal|clock)\s+M(\d+)-M(\d+)", handle.read()):
                if int(high) > TOP_LAYER or int(low) < 1:
                    misses.append(f"{path} routes on M{low}-M{high}")
    report.check("routing layers", misses, f"M1 to M{TOP_LAYER}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
