import argparse
import re
import sys

STANZA_START = re.compile(r"^    - (\S+)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_nets(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{path}: no nets")
    return set(names)


def sections(path):
    with open(path) as handle:
        lines = handle.readlines()
    marks = {}
    for index, line in enumerate(lines):
        for key in ("NETS", "SPECIALNETS"):
            if line.startswith(key + " "):
                marks[key] = index
            elif line.startswith("END " + key):
                marks["END " + key] = index
    for key in ("NETS", "SPECIALNETS", "END NETS", "END SPECIALNETS"):
        if key not in marks:
            fail(f"{path}: no {key} line")
    return lines, marks


def stanzas(lines, first, last):
    found = []
    current = None
    for line in lines[first:last]:
        match = STANZA_START.match(line)
        if match:
            current = [match.group(1), [line]]
            found.append(current)
        elif current is None:
            fail(f"text before the first net: {line.strip()}")
        else:
            current[1].append(line)
    for name, body in found:
        if not body[-1].rstrip().endswith(";"):
            fail(f"net {name} does not end with ';'")
    return found


def layer_widths(lef_path):
    widths = {}
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                layer = fields[1]
            elif fields[:1] == ["END"]:
                layer = None
            elif layer and fields[:1] == ["WIDTH"]:
                widths.setdefault(layer, float(fields[1]))
    if not widths:
        fail(f"{lef_path}: no layer widths")
    return widths


def rule_widths(lines):
    rules = {}
    name = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["-"] and len(fields) == 2:
            name = fields[1]
            rules[name] = {}
        elif name and fields[:2] == ["+", "LAYER"] and "WIDTH" in fields:
            rules[name][fields[2]] = int(fields[fields.index("WIDTH") + 1])
        if line.startswith("END NONDEFAULTRULES"):
            break
    return rules


def special_shapes(name, body, widths, rules):
    text = " ".join(line.strip() for line in body)
    header, _, routing = text.partition("+ ROUTED ")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    rule_width = rules.get(rule.group(1), {}) if rule else {}
    routing = routing.rstrip().rstrip(";").rstrip()
    if "+ " in routing:
        fail(f"net {name}: attributes after the wiring")
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
    shapes = []
    for statement in re.split(r"\s+NEW\s+", routing):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens.pop(0)
        taper = bool(tokens) and tokens[0] == "TAPER"
        if taper:
            tokens.pop(0)
        points = []
        tail = []
        position = 0
        while position < len(tokens):
            if tokens[position] == "(" and len(points) < 2 and not tail:
                end = tokens.index(")", position)
                values = tokens[position + 1:end]
                if len(values) != 2:
                    fail(f"net {name}: point with extension or mask '{statement}'")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = end + 1
            else:
                tail.append(tokens[position])
                position += 1
        if not points:
            fail(f"net {name}: no point in '{statement}'")
        if len(points) == 2:
            if tail:
                fail(f"net {name}: segment with '{' '.join(tail)}'")
            width = rule_width.get(layer) if rule_width and not taper else None
            width = width or round(widths[layer] * 1000)
            (x1, y1), (x2, y2) = points
            half = width // 2
            shapes.append(f"+ RECT {layer} ( {min(x1, x2) - half} {min(y1, y2) - half} ) "
                          f"( {max(x1, x2) + half} {max(y1, y2) + half} )")
        elif tail and tail[0] == "RECT":
            numbers = [int(value) for value in tail if re.fullmatch(r"-?\d+", value)]
            if len(numbers) != 4:
                fail(f"net {name}: patch '{statement}'")
            x, y = points[0]
            shapes.append(f"+ RECT {layer} ( {x + numbers[0]} {y + numbers[1]} ) ( {x + numbers[2]} {y + numbers[3]} )")
        elif len(tail) == 1:
            x, y = points[0]
            shapes.append(f"NEW {layer} 0 ( {x} {y} ) {tail[0]}")
        else:
            fail(f"net {name}: statement not understood '{statement}'")
    return header.strip(), shapes


def hold(args):
    changed = read_nets(args.nets)
    lines, marks = sections(args.definition)
    widths = layer_widths(args.lef)
    rules = rule_widths(lines[:marks["SPECIALNETS"]])
    nets = stanzas(lines, marks["NETS"] + 1, marks["END NETS"])
    kept = []
    held = []
    for name, body in nets:
        routed = any("+ ROUTED" in line for line in body)
        if name in changed or not routed:
            kept.append(body)
            continue
        header, shapes = special_shapes(name, body, widths, rules)
        vias = [shape for shape in shapes if shape.startswith("NEW ")]
        rects = [shape for shape in shapes if not shape.startswith("NEW ")]
        if vias:
            vias[0] = "+ ROUTED " + vias[0][4:]
        held.append(f"    {header}\n" + "".join(f"      {shape}\n" for shape in vias + rects) + "    ;\n")
    missing = changed - {name for name, body in nets}
    if missing:
        fail(f"changed nets not in {args.definition}: {', '.join(sorted(missing))}")
    specials = stanzas(lines, marks["SPECIALNETS"] + 1, marks["END SPECIALNETS"])
    output = lines[:marks["SPECIALNETS"]]
    output.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
    output.extend(lines[marks["SPECIALNETS"] + 1:marks["END SPECIALNETS"]])
    output.extend(held)
    output.extend(lines[marks["END SPECIALNETS"]:marks["NETS"]])
    output.append(f"NETS {len(kept)} ;\n")
    for body in kept:
        output.extend(body)
    output.extend(lines[marks["END NETS"]:])
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"hold wires: {len(held)} nets held as fixed shapes, {len(kept)} left to route, of which {len(changed)} changed")


def splice(args):
    changed = read_nets(args.nets)
    lines, marks = sections(args.definition)
    routed_lines, routed_marks = sections(args.routed)
    routed = {name: body for name, body in stanzas(routed_lines, routed_marks["NETS"] + 1, routed_marks["END NETS"])
              if name in changed}
    if set(routed) != changed:
        fail(f"nets missing from {args.routed}: {', '.join(sorted(changed - set(routed)))}")
    unrouted = [name for name, body in routed.items() if not any("+ ROUTED" in line for line in body)]
    if unrouted:
        fail(f"nets without wires in {args.routed}: {', '.join(sorted(unrouted))}")
    output = lines[:marks["NETS"] + 1]
    replaced = 0
    for name, body in stanzas(lines, marks["NETS"] + 1, marks["END NETS"]):
        if name in changed:
            output.extend(routed[name])
            replaced += 1
        else:
            output.extend(body)
    output.extend(lines[marks["END NETS"]:])
    if replaced != len(changed):
        fail(f"{replaced} of {len(changed)} changed nets found in {args.definition}")
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"hold wires: wiring of {replaced} changed nets taken into {args.out}")


def supply_pins_last(args):
    with open(args.definition) as handle:
        lines = handle.readlines()
    first = next((index for index, line in enumerate(lines) if line.startswith("PINS ")), None)
    last = next((index for index, line in enumerate(lines) if line.startswith("END PINS")), None)
    if first is None or last is None:
        fail(f"{args.definition}: no PINS section")
    pins = stanzas(lines, first + 1, last)
    supply = [body for name, body in pins if any("+ SPECIAL" in line for line in body)]
    if not supply:
        fail(f"{args.definition}: no supply pin")
    signal = [body for name, body in pins if not any("+ SPECIAL" in line for line in body)]
    output = lines[:first + 1] + [line for body in signal + supply for line in body] + lines[last:]
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"hold wires: {len(supply)} supply pins after {len(signal)} signal pins in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="every routed net but the changed ones as fixed special shapes")
    hold_parser.add_argument("--def", dest="definition", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--lef", required=True, help="technology LEF with the layer widths")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice", help="the changed nets' new wiring in the connected DEF")
    splice_parser.add_argument("--def", dest="definition", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    order_parser = commands.add_parser("supply-pins-last", help="the DEF with its supply pins after the signal pins")
    order_parser.add_argument("--def", dest="definition", required=True)
    order_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "supply-pins-last": supply_pins_last}[args.command](args)


if __name__ == "__main__":
    main()
