#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

TOP_LAYER = "M7"


def parse_lef_blocks(text):
    blocks = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        match = re.match(r"\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO)\s+([^\s;]+)[^;]*$", lines[index])
        section = re.match(r"\s*(PROPERTYDEFINITIONS|UNITS)\s*$", lines[index])
        if section:
            kind = name = section.group(1)
        elif match:
            kind, name = match.groups()
        else:
            blocks.append(("text", None, lines[index]))
            index += 1
            continue
        end = re.compile(r"\s*END\s+" + re.escape(name) + r"\s*$")
        start = index
        index += 1
        while index < len(lines) and not end.match(lines[index]):
            index += 1
        blocks.append((kind, name, "".join(lines[start:index + 1])))
        index += 1
    return blocks


def layer_stack(blocks):
    stack = []
    for kind, name, body in blocks:
        if kind == "LAYER":
            match = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            stack.append((name, match.group(1) if match else ""))
    return stack


def removed_layers(stack):
    names = [name for name, _ in stack]
    top = names.index(TOP_LAYER)
    return set(names[top + 1:])


def referenced_layers(body):
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))


def derive_lef(source, target):
    with open(source) as handle:
        blocks = parse_lef_blocks(handle.read())
    removed = removed_layers(layer_stack(blocks))
    kept = []
    dropped = []
    for kind, name, body in blocks:
        if kind == "LAYER" and name in removed:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE", "NONDEFAULTRULE") and referenced_layers(body) & removed:
            dropped.append(f"{kind} {name}")
            continue
        kept.append(body)
    with open(target, "w") as handle:
        handle.write("".join(kept))
    return removed, dropped


def derive_tracks(source, target, removed):
    kept = []
    with open(source) as handle:
        for line in handle:
            match = re.match(r"\s*make_tracks\s+(\S+)", line)
            if match and match.group(1) in removed:
                continue
            kept.append(line)
    with open(target, "w") as handle:
        handle.write("".join(kept))


def derive_rc(source, target, removed):
    kept = []
    with open(source) as handle:
        for line in handle:
            match = re.search(r"-(?:layer|via)\s+(\S+)", line)
            if line.lstrip().startswith("set_layer_rc") and match and match.group(1) in removed:
                continue
            kept.append(line)
    with open(target, "w") as handle:
        handle.write("".join(kept))


def split_layer_map(text):
    match = re.match(r"\s*layer_map\((.*)\)\s*$", text, re.S)
    return re.findall(r"'([^']*)'", match.group(1)) if match else []


def map_entry_layer(entry):
    name, _, number = entry.partition(":")
    return name.strip().split(".")[0], number.strip()


def removed_gds_numbers(entries, removed):
    numbers = set()
    for entry in entries:
        layer, number = map_entry_layer(entry)
        if layer in removed:
            numbers.add(number.split("/")[0])
    return numbers


def derive_lyt(source, target, lyp_name, tech_lef, removed):
    tree = ElementTree.parse(source)
    root = tree.getroot()
    root.find("name").text = "ASAP7 M1-M7"
    root.find("layer-properties_file").text = lyp_name
    base = root.find("base-path")
    if base is not None:
        base.text = os.path.dirname(os.path.abspath(target))
    lefdef = root.find("reader-options/lefdef")
    layer_map = lefdef.find("layer-map")
    entries = split_layer_map(layer_map.text)
    numbers = removed_gds_numbers(entries, removed)
    kept = [entry for entry in entries if map_entry_layer(entry)[0] not in removed]
    layer_map.text = "layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")"
    for lef in lefdef.findall("lef-files"):
        lefdef.remove(lef)
    ElementTree.SubElement(lefdef, "lef-files").text = os.path.abspath(tech_lef)
    connectivity = root.find("connectivity")
    for node in list(connectivity):
        words = re.split(r"[,=']", node.text or "")
        if any(word.strip() in removed for word in words):
            connectivity.remove(node)
    tree.write(target, encoding="utf-8", xml_declaration=True)
    return kept, numbers


def derive_lyp(source, target, numbers):
    tree = ElementTree.parse(source)
    root = tree.getroot()
    for parent in root.iter():
        for node in list(parent.findall("properties")):
            layer = (node.findtext("source") or "").split("/")[0]
            if layer in numbers:
                parent.remove(node)
    tree.write(target, encoding="utf-8", xml_declaration=True)


def write_layer_map(target, entries):
    with open(target, "w") as handle:
        for entry in entries:
            handle.write(entry.strip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="derive the seven-layer ASAP7 kit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = args.platform
    os.makedirs(args.out, exist_ok=True)
    tech_lef = os.path.join(args.out, "asap7_tech_7m.lef")

    removed, dropped = derive_lef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), tech_lef)
    derive_tracks(os.path.join(platform, "openRoad", "make_tracks.tcl"), os.path.join(args.out, "make_tracks.tcl"), removed)
    derive_rc(os.path.join(platform, "setRC.tcl"), os.path.join(args.out, "setRC.tcl"), removed)
    entries, numbers = derive_lyt(os.path.join(platform, "KLayout", "asap7.lyt"), os.path.join(args.out, "asap7_7m.lyt"),
                                  "asap7_7m.lyp", tech_lef, removed)
    derive_lyp(os.path.join(platform, "KLayout", "asap7.lyp"), os.path.join(args.out, "asap7_7m.lyp"), numbers)
    write_layer_map(os.path.join(args.out, "asap7_7m.map"), entries)

    print(f"layers removed: {' '.join(sorted(removed))}")
    print(f"gds layers removed: {' '.join(sorted(numbers, key=int))}")
    for item in dropped:
        print(f"dropped {item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
