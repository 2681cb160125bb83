#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_g(\d{2,})_(\w+)_(\d+)")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
PHYSICAL_MASTERS = ("FILLER", "TAPCELL")
TIE_CLASSES = {"CORE TIELOW", "CORE TIEHIGH"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
BUCKET_UM = 5.0
FAIL_LINES = 60

INTEGER = r"-?\d+"
POINT = rf"\( +{INTEGER} +{INTEGER}(?: +{INTEGER})? +\)"
NEXT_POINT = rf"\( +(?:{INTEGER}|\*) +(?:{INTEGER}|\*)(?: +{INTEGER})? +\)"
RECT = rf"RECT +\( +{INTEGER} +{INTEGER} +{INTEGER} +{INTEGER} +\)"
NAME = r"[A-Za-z_][\w.\[\]-]*"
VIA = r"(?!(?:RECT|VIRTUAL|MASK|TAPER|TAPERRULE|STYLE|DO|NEW)\b)[A-Za-z_][\w.\[\]-]*"
COMPONENT_LINE = re.compile(
    rf"- +(\S+) +(\S+)(?: +\+ +SOURCE +(?:NETLIST|DIST|USER|TIMING))? +\+ +(PLACED|FIXED|COVER) +"
    rf"\( +({INTEGER}) +({INTEGER}) +\) +(N|S|E|W|FN|FS|FE|FW) *;")
ROUTE_LINE = re.compile(
    rf"(?:NEW|\+ +(?:ROUTED|FIXED|COVER|NOSHIELD)) +{NAME}(?: +TAPER)? +{POINT}"
    rf"(?: +(?:{NEXT_POINT}|{RECT}|{VIA}))* *(;)?")
SPECIAL_ROUTE_LINE = re.compile(
    rf"(?:NEW|\+ +(?:ROUTED|FIXED|COVER)) +{NAME} +\d+(?: +\+ +SHAPE +\w+)?(?: +\+ +MASK +\d+)? +{POINT}"
    rf"(?: +(?:{NEXT_POINT}|{VIA}))* *(;)?")
IS_INTEGER = re.compile(INTEGER)
IS_NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
IS_NAME = re.compile(NAME)
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "BLOCKAGES", "GROUPS", "PROPERTYDEFINITIONS",
                    "FILLS", "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "BEGINEXT"}


class Unreadable(Exception):
    pass


# LEF macros

def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.readlines()
        macro = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "size": None, "class": "", "pins": {}}
                continue
            if pin is not None:
                if words[0] == "END" and words[1:] == [pin["name"]]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif words[0] == "DIRECTION" and len(words) >= 3:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) >= 3:
                    pin["use"] = words[1]
                continue
            if words[0] == "END" and words[1:] == [macro["name"]]:
                if macro["size"] is None:
                    raise Unreadable(f"{path}:{number}: macro {macro['name']} has no SIZE")
                macros[macro["name"]] = macro
                macro = None
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
        if macro is not None:
            raise Unreadable(f"{path}: macro {macro['name']} has no END")
    if not macros:
        raise Unreadable("no macros in the LEF files")
    return macros


def read_mix(path, macros):
    mix = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Unreadable(f"{path} is empty")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit() or int(words[2]) < 1:
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        function, cell, count = words[0], words[1], int(words[2])
        if cell not in macros:
            raise Unreadable(f"{path}:{number}: cell {cell} is in none of the LEF files")
        mix.append((function, cell, count))
    if not mix:
        raise Unreadable(f"{path} lists no cells")
    ties = [entry for entry in mix if macros[entry[1]]["class"] in TIE_CLASSES]
    if len(ties) != 1 or ties[0][2] != 1:
        raise Unreadable(f"{path} must hold exactly one tie cell per group")

    # index k of a function counts on through the rows of that function, as the insertion names them
    expected = {}
    for function, cell, count in mix:
        start = sum(1 for key in expected if key[0] == function)
        for k in range(start, start + count):
            expected[(function, k)] = cell
    return mix, expected, ties[0][0]


# ECO wiring

def plain(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


class Wiring:
    def __init__(self, path):
        self.path = path
        self.spares = defaultdict(dict)
        self.design = {}
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 3:
                raise Unreadable(f"{path}:{number}: expected instance, pin and net, got '{text}'")
            instance, pin, net = plain(words[0]), words[1], plain(words[2])
            if instance.startswith(SPARE_PREFIX):
                held = self.spares[instance]
            else:
                held = self.design.setdefault(instance, {})
            if held.get(pin, net) != net:
                raise Unreadable(f"{path}:{number}: {instance} {pin} is given both {held[pin]} and {net}")
            held[pin] = net
        if not self.spares:
            raise Unreadable(f"{path} wires no spare")

    def design_pins(self):
        return sum(len(pins) for pins in self.design.values())


# DEF sections

class Lines:
    def __init__(self, handle, path):
        self.handle = handle
        self.path = path
        self.number = 0

    def next(self):
        line = self.handle.readline()
        if not line:
            raise Unreadable(f"{self.path}: ends inside a section")
        self.number += 1
        return line

    def where(self):
        return f"{self.path}:{self.number}"


def section_count(lines, words, line):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise Unreadable(f"{lines.where()}: cannot read '{line.strip()}'")
    return int(words[1])


def component_statement(tokens, where):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise Unreadable(f"{where}: cannot read component '{' '.join(tokens)}'")
    name, master = tokens[1], tokens[2]
    status = None
    x = y = 0
    orient = "N"
    index = 3
    end = len(tokens) - 1
    arguments = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
    while index < end:
        if tokens[index] != "+" or index + 1 >= end:
            raise Unreadable(f"{where}: cannot read component {name} at '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            group = tokens[index:index + 5]
            if len(group) != 5 or group[0] != "(" or group[3] != ")" or not all(IS_INTEGER.fullmatch(v) for v in group[1:3]) \
                    or group[4] not in ORIENTATIONS:
                raise Unreadable(f"{where}: cannot read the location of component {name}")
            status, x, y, orient = keyword, int(group[1]), int(group[2]), group[4]
            index += 5
        elif keyword == "UNPLACED":
            status = "UNPLACED"
        elif keyword == "HALO":
            if index < end and tokens[index] == "SOFT":
                index += 1
            if not all(IS_INTEGER.fullmatch(value) for value in tokens[index:index + 4]) or index + 4 > end:
                raise Unreadable(f"{where}: cannot read the halo of component {name}")
            index += 4
        elif keyword == "PROPERTY":
            index += 2
        elif keyword in arguments:
            index += arguments[keyword]
        else:
            raise Unreadable(f"{where}: unknown attribute '+ {keyword}' of component {name}")
        if index > end:
            raise Unreadable(f"{where}: component {name} ends early")
    return name, master, status, x, y, orient


def read_components(lines, header, components):
    expected = section_count(lines, header.split(), header)
    found = 0
    pending = []
    start = 0
    while True:
        line = lines.next()
        text = line.strip()
        if not pending:
            if not text:
                continue
            if text == "END COMPONENTS":
                break
            match = COMPONENT_LINE.fullmatch(text)
            if match:
                name, master, status, x, y, orient = match.groups()
                components.append((name, master, status, int(x), int(y), orient))
                found += 1
                continue
            if not text.startswith("- "):
                raise Unreadable(f"{lines.where()}: cannot read '{text}'")
            start = lines.number
        pending.extend(text.split())
        if pending and pending[-1] == ";":
            components.append(component_statement(pending, f"{lines.path}:{start}"))
            found += 1
            pending = []
    if pending:
        raise Unreadable(f"{lines.path}:{start}: component statement without ';'")
    if found != expected:
        raise Unreadable(f"{lines.path}: COMPONENTS announces {expected} and holds {found}")


# one net statement read token by token, with its routes checked for form only
class NetStatement:
    ARGUMENTS = {
        "USE": ["name"], "SOURCE": ["name"], "PATTERN": ["name"], "NONDEFAULTRULE": ["name"],
        "ORIGINAL": ["name"], "SHIELDNET": ["name"], "WEIGHT": ["integer"], "ESTCAP": ["number"],
        "FREQUENCY": ["number"], "VOLTAGE": ["number"], "FIXEDBUMP": [], "PROPERTY": ["any", "any"],
        "STYLE": ["integer"], "SHAPE": ["name"], "MASK": ["integer"], "WIDTH": ["name", "integer"],
    }

    def __init__(self, name, special, where):
        self.name = name
        self.special = special
        self.where = where
        self.mode = "connections"
        self.group = None
        self.need = []
        self.keyword = False
        self.rect = False
        self.connections = []
        self.use = None

    def fail(self, message):
        raise Unreadable(f"{self.where}: net {self.name}: {message}")

    def start_route(self):
        self.mode = "route"
        self.need = ["name", "integer"] if self.special else ["name"]

    def argument(self, token):
        kind = self.need.pop(0)
        if kind == "integer" and not IS_INTEGER.fullmatch(token) or kind == "number" and not IS_NUMBER.fullmatch(token) \
                or kind == "name" and token in ("(", ")", ";", "+") or kind not in ("integer", "number", "name", "any") \
                and token != kind:
            expected = {"integer": "an integer", "number": "a number", "name": "a name", "any": "a value"}.get(kind, f"'{kind}'")
            self.fail(f"'{token}' where {expected} belongs")
        if self.keyword == "USE":
            self.use = token
            self.keyword = False

    def close_group(self, items):
        if self.mode == "connections":
            if len(items) == 4 and items[2:] == ["+", "SYNTHESIZED"]:
                items = items[:2]
            if len(items) != 2:
                self.fail(f"cannot read connection '( {' '.join(items)} )'")
            self.connections.append((items[0], items[1]))
        elif self.rect:
            if len(items) != 4 or not all(IS_INTEGER.fullmatch(item) for item in items):
                self.fail(f"cannot read rectangle '( {' '.join(items)} )'")
            self.rect = False
        elif self.mode == "route":
            if len(items) not in (2, 3) or not all(IS_INTEGER.fullmatch(item) or item == "*" for item in items):
                self.fail(f"cannot read point '( {' '.join(items)} )'")
        else:
            self.fail(f"unexpected '( {' '.join(items)} )'")

    def feed(self, tokens):
        for token in tokens:
            if self.group is not None:
                if token == ")":
                    items, self.group = self.group, None
                    self.close_group(items)
                elif token in ("(", ";"):
                    self.fail(f"unclosed parenthesis before '{token}'")
                else:
                    self.group.append(token)
            elif self.need:
                self.argument(token)
            elif token == ";":
                return True
            elif token == "(":
                self.group = []
            elif token == "+":
                if self.keyword:
                    self.fail("'+' without a keyword")
                self.keyword = True
            elif self.keyword is True:
                self.keyword = token
                if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    self.keyword = False
                    self.start_route()
                elif token == "SHIELD":
                    self.keyword = False
                    self.mode = "route"
                    self.need = ["name", "name", "integer"]
                elif token in ("RECT", "POLYGON", "VIA"):
                    self.keyword = False
                    self.mode = "route"
                    self.need = ["name"]
                elif token == "MUSTJOIN":
                    self.keyword = False
                elif token in self.ARGUMENTS:
                    if self.mode == "connections":
                        self.mode = "attributes"
                    self.need = list(self.ARGUMENTS[token])
                    if token != "USE":
                        self.keyword = False
                else:
                    self.fail(f"unknown attribute '+ {token}'")
            elif self.mode == "connections" and token == "MUSTJOIN":
                continue
            elif self.mode == "route":
                if token == "NEW":
                    self.start_route()
                elif token == "RECT":
                    self.rect = True
                elif token in ("TAPERRULE", "MASK"):
                    self.need = ["name" if token == "TAPERRULE" else "integer"]
                elif token == "DO":
                    self.need = ["integer", "BY", "integer", "STEP", "integer", "integer"]
                elif token in ("TAPER", "VIRTUAL") or token in ORIENTATIONS or IS_NAME.fullmatch(token):
                    continue
                else:
                    self.fail(f"cannot read '{token}' in a route")
            else:
                self.fail(f"unexpected '{token}'")
        return False

    def fast_route(self, text):
        if self.group is not None or self.need or self.keyword:
            return None
        if text.startswith("NEW") and self.mode != "route":
            return None
        match = (SPECIAL_ROUTE_LINE if self.special else ROUTE_LINE).fullmatch(text)
        if not match:
            return None
        self.mode = "route"
        return match.group(1) is not None


def read_nets(lines, header, special, nets):
    expected = section_count(lines, header.split(), header)
    end = "END SPECIALNETS" if special else "END NETS"
    found = 0
    statement = None
    while True:
        line = lines.next()
        text = line.strip()
        if not text:
            continue
        if statement is None:
            if text == end:
                break
            tokens = text.split()
            if tokens[0] != "-" or len(tokens) < 2:
                raise Unreadable(f"{lines.where()}: cannot read '{text}'")
            statement = NetStatement(tokens[1], special, lines.where())
            done = statement.feed(tokens[2:])
        else:
            done = statement.fast_route(text)
            if done is None:
                statement.where = lines.where()
                done = statement.feed(text.split())
        if done:
            nets.append(statement)
            found += 1
            statement = None
    if found != expected:
        raise Unreadable(f"{lines.path}: {header.split()[0]} announces {expected} and holds {found}")


def read_def(path):
    components = []
    nets = []
    units = None
    seen = set()
    with open(path) as handle:
        lines = Lines(handle, path)
        while True:
            line = handle.readline()
            if not line:
                raise Unreadable(f"{path}: no END DESIGN")
            lines.number += 1
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            if keyword == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise Unreadable(f"{lines.where()}: cannot read '{line.strip()}'")
                units = int(words[3])
            elif keyword in ("COMPONENTS", "NETS", "SPECIALNETS"):
                if keyword in seen:
                    raise Unreadable(f"{lines.where()}: a second {keyword} section")
                seen.add(keyword)
                if keyword == "COMPONENTS":
                    read_components(lines, line, components)
                else:
                    read_nets(lines, line, keyword == "SPECIALNETS", nets)
            elif keyword in SKIPPED_SECTIONS:
                while lines.next().split()[:2] != ["END", keyword]:
                    pass
    for keyword in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if keyword not in seen:
            raise Unreadable(f"{path}: no {keyword} section")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, nets


# A bucket's candidates are the spares that can be the nearest one to some point in it, so each cell is measured
# against a few spares only.

def nearest_distances(points, targets, size):
    buckets = defaultdict(list)
    for x, y in targets:
        buckets[(int(x // size), int(y // size))].append((x, y))
    queries = defaultdict(list)
    for x, y in points:
        queries[(int(x // size), int(y // size))].append((x, y))
    columns = [key[0] for key in buckets] + [key[0] for key in queries]
    rows = [key[1] for key in buckets] + [key[1] for key in queries]
    widest = max(max(columns) - min(columns), max(rows) - min(rows)) + 1

    distances = []
    for (i, j), members in queries.items():
        x0, y0, x1, y1 = i * size, j * size, (i + 1) * size, (j + 1) * size
        found = []
        upper = math.inf
        for ring in range(widest + 1):
            if (ring - 1) * size > upper:
                break
            for di in range(-ring, ring + 1):
                steps = range(-ring, ring + 1) if abs(di) == ring else (-ring, ring)
                for dj in steps:
                    for tx, ty in buckets.get((i + di, j + dj), ()):
                        found.append((tx, ty))
                        upper = min(upper, max(abs(tx - x0), abs(tx - x1)) + max(abs(ty - y0), abs(ty - y1)))
        candidates = [(tx, ty) for tx, ty in found
                      if max(x0 - tx, 0, tx - x1) + max(y0 - ty, 0, ty - y1) <= upper]
        for x, y in members:
            distances.append(min(abs(x - tx) + abs(y - ty) for tx, ty in candidates))
    return distances


def percentile(ordered, fraction):
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def spare_order(name):
    match = SPARE_NAME.fullmatch(name)
    return (int(match.group(1)), match.group(2), int(match.group(3))) if match else (math.inf, name, 0)


# checks

def check(def_path, macros, mix, expected, tie_function, wiring=None):
    units, components, nets = read_def(def_path)
    failures = []

    spares = {}
    design_masters = {}
    cells = []
    unplaced = 0
    unknown = set()
    names = set()
    for name, master, status, x, y, orient in components:
        if name in names:
            raise Unreadable(f"{def_path}: component {name} appears twice")
        names.add(name)
        if wiring and plain(name) in wiring.design:
            design_masters[plain(name)] = master
        macro = macros.get(master)
        if macro is None:
            unknown.add(master)
            continue
        width, height = macro["size"]
        if orient in ROTATED:
            width, height = height, width
        centre = None
        if status in ("PLACED", "FIXED", "COVER"):
            centre = (x / units + width / 2, y / units + height / 2)
        if name.startswith(SPARE_PREFIX):
            spares[name] = (master, centre)
            continue
        if not macro["class"].startswith("CORE") or macro["class"] in PHYSICAL_CLASSES or master.startswith(PHYSICAL_MASTERS):
            continue
        if centre is None:
            unplaced += 1
            continue
        cells.append((centre, width * height))
    if unknown:
        raise Unreadable(f"masters in none of the LEF files: {', '.join(sorted(unknown))}")
    if not spares:
        return ["FAIL no spare cells: no component is named spare_g*"], [], 0
    if unplaced:
        failures.append(f"FAIL {unplaced} standard cells are not placed, so the distances would be incomplete")

    # connections of spare pins, wildcards included, and what each net is
    pin_nets = defaultdict(list)
    design_nets = defaultdict(list)
    wildcards = []
    members = defaultdict(list)
    clock_nets = set()
    supply_nets = set()
    for net in nets:
        label = ("special " if net.special else "") + net.name
        if net.special or net.use in ("POWER", "GROUND"):
            supply_nets.add(label)
        if net.use == "CLOCK":
            clock_nets.add(label)
        for component, pin in net.connections:
            # before clock tree synthesis the flops hang on the clock port's net, which is not marked as a clock
            if component == "PIN":
                clock_nets.add(label)
            elif "*" in component:
                wildcards.append((component, pin, label))
            elif component.startswith(SPARE_PREFIX):
                pin_nets[(component, pin)].append(label)
            elif wiring and plain(component) in wiring.design:
                design_nets[(plain(component), pin)].append(label)
            if net.name.startswith(SPARE_PREFIX):
                members[label].append((component, pin))
    strays = defaultdict(list)
    for (component, pin), labels in pin_nets.items():
        if component not in spares:
            for label in labels:
                strays[label].append(f"{component} {pin}")
    for label, pins in sorted(strays.items()):
        failures.append(f"FAIL net {label} connects pins of components that do not exist ({len(pins)}), first {pins[0]}")

    # group contents
    groups = defaultdict(dict)
    function_of = {}
    for name in spares:
        match = SPARE_NAME.fullmatch(name)
        function = match and match.group(2)
        if not match or not any(key[0] == function for key in expected):
            failures.append(f"FAIL {name} is named like a spare but matches no function of the mix")
            continue
        groups[match.group(1)][(function, int(match.group(3)))] = name
        function_of[name] = function
    numbers = sorted(int(group) for group in groups)
    for number in sorted(set(range(numbers[-1] + 1)) - set(numbers) if numbers else []):
        failures.append(f"FAIL group spare_g{number:02d} is missing, between groups 0 and {numbers[-1]}")
    for group in sorted(groups, key=int):
        prefix = f"spare_g{group}"
        held = groups[group]
        for key, cell in expected.items():
            if key not in held:
                failures.append(f"FAIL {prefix} lacks {prefix}_{key[0]}_{key[1]} ({cell})")
            elif spares[held[key]][0] != cell:
                failures.append(f"FAIL {held[key]} is a {spares[held[key]][0]}, not a {cell}")
        for key in sorted(set(held) - set(expected)):
            failures.append(f"FAIL {held[key]} is one more {key[0]} than the mix holds")

    # pins of every spare
    def nets_of(component, pin):
        labels = list(pin_nets.get((component, pin), []))
        labels += [label for pattern, name, label in wildcards if name == pin and fnmatch.fnmatchcase(component, pattern)]
        return labels

    tie_nets = {f"spare_g{group}_{tie_function}" for group in groups}
    connected = defaultdict(set)
    for component, pin in pin_nets:
        connected[component].add(pin)
    used = wiring.spares if wiring else {}
    for name in sorted(set(used) - set(spares)):
        failures.append(f"FAIL used spare {name} is missing")
    for name, (master, centre) in sorted(spares.items()):
        match = SPARE_NAME.fullmatch(name)
        if centre is None:
            failures.append(f"FAIL {name} is not placed")
        if not match:
            continue
        own_tie = f"spare_g{match.group(1)}_{tie_function}"
        pins = macros[master]["pins"]
        for pin in sorted(connected[name] - set(pins)):
            failures.append(f"FAIL {name} has no pin {pin}, yet a net connects it")
        listed = used.get(name, {})
        for pin in sorted(set(listed) - set(pins)):
            failures.append(f"FAIL used spare {name} has no pin {pin}, yet the wiring names it")
        for pin, info in sorted(pins.items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            labels = nets_of(name, pin)
            shown = ", ".join(labels)
            if pin in listed:
                wanted = listed[pin]
                found = [plain(label) for label in labels]
                kind = "output" if info["direction"] != "INPUT" else "clock" if info["use"] == "CLOCK" else "input"
                # a tie net that the wiring itself gives is no leftover
                stale = [label for label in labels if label in tie_nets and plain(label) != wanted]
                if kind != "output" and stale:
                    where = f"on {wanted} and" if wanted in found else f"not on {wanted} but"
                    failures.append(f"FAIL used spare {name} {kind} {pin} is {where} still on tie net {', '.join(stale)}")
                elif found != [wanted]:
                    failures.append(f"FAIL used spare {name} {kind} {pin} is on {shown or 'no net'}, not {wanted}")
            elif info["direction"] != "INPUT":
                if match.group(2) == tie_function:
                    if labels != [own_tie]:
                        failures.append(f"FAIL {name} output {pin} is on {shown or 'no net'}, not {own_tie}")
                elif labels:
                    failures.append(f"FAIL {name} output {pin} is connected, to {shown}")
            elif info["use"] == "CLOCK":
                if not labels:
                    failures.append(f"FAIL {name} clock {pin} is unconnected")
                elif any(label in tie_nets or label in supply_nets for label in labels):
                    failures.append(f"FAIL {name} clock {pin} is on a tie or supply net: {shown}")
                elif len(labels) > 1:
                    failures.append(f"FAIL {name} clock {pin} is on several nets: {shown}")
                elif labels[0] not in clock_nets:
                    failures.append(f"FAIL {name} clock {pin} is not on a clock net: {shown}")
            elif not labels:
                failures.append(f"FAIL {name} input {pin} is untied: unconnected")
            elif labels != [own_tie]:
                reason = "a supply net" if any(label in supply_nets for label in labels) else "another net"
                failures.append(f"FAIL {name} input {pin} is untied: on {reason}, {shown}, not {own_tie}")
    tie_master = expected[(tie_function, 0)]
    tie_outputs = [pin for pin, info in macros[tie_master]["pins"].items()
                   if info["direction"] != "INPUT" and info["use"] not in ("POWER", "GROUND")]
    for net in sorted(tie_nets):
        if net not in members:
            failures.append(f"FAIL tie net {net} is not in NETS")
            continue
        if not any((f"{net}_0", pin) in members[net] for pin in tie_outputs):
            failures.append(f"FAIL tie net {net} is not driven by its own tie cell {net}_0")
        outside = [f"{component} {pin}" for component, pin in members[net] if not component.startswith(net[:-len(tie_function)])]
        if outside:
            failures.append(f"FAIL tie net {net} reaches pins outside its group: {', '.join(outside[:4])}")

    # design pins that the wiring moves
    for instance, wanted_pins in sorted(wiring.design.items() if wiring else []):
        master = design_masters.get(instance)
        if master is None:
            failures.append(f"FAIL the wiring names {instance}, which is not a component")
            continue
        for pin, wanted in sorted(wanted_pins.items()):
            found = [plain(label) for label in design_nets.get((instance, pin), [])]
            if pin not in macros[master]["pins"]:
                failures.append(f"FAIL {instance} has no pin {pin}, yet the wiring names it")
            elif found != [wanted]:
                failures.append(f"FAIL design pin {instance} {pin} is on {', '.join(found) or 'no net'}, not {wanted}")

    # counts, areas and the nearest spare of each function
    lines = [f"spares def {def_path}", f"spares groups {len(groups)} cells {len(spares)} "
             f"mix {len(expected)} cells per group"]
    if wiring:
        wired = sorted((name for name in used if name in spares), key=spare_order)
        lines.append(f"spares wiring {wiring.path} used {len(wired)} spares in "
                     f"{len({spare_order(name)[0] for name in wired})} groups, {wiring.design_pins()} design pins moved")
        for name in wired:
            master = spares[name][0]
            match = SPARE_NAME.fullmatch(name)
            place = f"g{match.group(1)} {match.group(2)}" if match else "unnamed"
            pins = " ".join(f"{pin}={','.join(label.replace(' ', ':') for label in nets_of(name, pin)) or 'open'}"
                            for pin, info in sorted(macros[master]["pins"].items())
                            if info["use"] not in ("POWER", "GROUND"))
            lines.append(f"spares used {place} {name} {master} {pins}")
    points = [centre for centre, area in cells]
    base_area = sum(area for centre, area in cells)
    total_area = 0.0
    for function in dict.fromkeys(entry[0] for entry in mix):
        names_of = [name for name, own in function_of.items() if own == function]
        area = sum(macros[spares[name][0]]["size"][0] * macros[spares[name][0]]["size"][1] for name in names_of)
        total_area += area
        left = [name for name in names_of if name not in used]
        targets = [spares[name][1] for name in left if spares[name][1] is not None]
        line = f"spares function {function} count {len(names_of)}"
        if wiring:
            line += f" used {len(names_of) - len(left)} left {len(left)}"
        line += f" area {area:.1f} um2"
        label = "left-" if wiring else ""
        if targets and points:
            ordered = sorted(nearest_distances(points, targets, BUCKET_UM))
            line += f" {label}max {ordered[-1]:.1f} um {label}p95 {percentile(ordered, 0.95):.1f} um"
        elif wiring:
            failures.append(f"FAIL no placed {function} spare left or no placed standard cell to measure from")
        else:
            failures.append(f"FAIL no placed {function} spare or no placed standard cell to measure from")
        lines.append(line)
    share = 100.0 * total_area / base_area if base_area else math.inf
    counts = f"count {len(spares)}"
    if wiring:
        in_use = sum(1 for name in used if name in spares)
        counts += f" used {in_use} left {len(spares) - in_use}"
    lines.append(f"spares total {counts} area {total_area:.1f} um2 share {share:.2f} % of "
                 f"{base_area:.1f} um2 in {len(cells)} standard cells")
    return failures, lines, len(groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="mix of one spare group")
    parser.add_argument("--out", required=True)
    parser.add_argument("--wiring", help="pins of a metal-only ECO: instance, pin and net on each line")
    args = parser.parse_args()

    wiring = None
    try:
        macros = read_lefs(args.lef)
        mix, expected, tie_function = read_mix(args.cells, macros)
        if args.wiring is not None:
            wiring = Wiring(args.wiring)
        failures, lines, groups = check(args.def_path, macros, mix, expected, tie_function, wiring)
    except (Unreadable, OSError, ValueError, UnicodeDecodeError) as error:
        failures, lines, groups = [f"FAIL cannot read: {error}"], [], 0

    total = len(failures)
    if total > FAIL_LINES:
        failures = failures[:FAIL_LINES] + [f"FAIL and {total - FAIL_LINES} more"]
    if failures:
        verdict = [f"spares FAIL {total} problem{'' if total == 1 else 's'} in {args.def_path}"]
    elif wiring:
        verdict = [f"spares PASS {groups} group{'' if groups == 1 else 's'}, {len(wiring.spares)} spares wired as "
                   f"{args.wiring} gives, every other spare input on its own group's tie net"]
    else:
        verdict = [f"spares PASS {groups} group{'' if groups == 1 else 's'}, every spare input on its own group's tie net"]
    text = "\n".join(lines + failures + verdict) + "\n"
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
