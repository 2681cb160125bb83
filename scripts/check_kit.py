#!/usr/bin/env python3
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

FORBIDDEN = {"M8", "M9", "V7", "V8"}
TOP_LAYER = "M7"


def lef_blocks(text):
    pattern = re.compile(r"^\s*(LAYER|VIA|VIARULE|NONDEFAULTRULE)\s+([^\s;]+)[^;\n]*\n(.*?)^\s*END\s+\2\s*$", re.M | re.S)
    return [(match.group(1), match.group(2), match.group(3)) for match in pattern.finditer(text)]


def check_lef(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*PROPERTYDEFINITIONS.*?^\s*END\s+PROPERTYDEFINITIONS", "", text, flags=re.M | re.S)
    misses = []
    stack = []
    for kind, name, body in lef_blocks(text):
        if kind == "LAYER":
            match = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            layer_type = match.group(1) if match else ""
            if name in FORBIDDEN:
                misses.append(f"layer {name}")
            if layer_type in ("ROUTING", "CUT"):
                stack.append(name)
            continue
        used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
        if used & FORBIDDEN:
            misses.append(f"{kind.lower()} {name} uses {' '.join(sorted(used & FORBIDDEN))}")
    if not stack or stack[-1] != TOP_LAYER:
        misses.append(f"top routing or cut layer is {stack[-1] if stack else 'missing'}, not {TOP_LAYER}")
    return misses


def check_tracks(path):
    misses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"\s*make_tracks\s+(\S+)", line)
            if match and match.group(1) in FORBIDDEN:
                misses.append(f"line {number}: tracks on {match.group(1)}")
    return misses


def check_rc(path):
    misses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.search(r"-(?:layer|via)\s+(\S+)", line)
            if match and match.group(1) in FORBIDDEN:
                misses.append(f"line {number}: rc for {match.group(1)}")
    return misses


def names_in(text):
    return set(re.findall(r"[A-Za-z][A-Za-z0-9]*", text or ""))


def check_lyt(path):
    root = ElementTree.parse(path).getroot()
    misses = []
    for node in root.iter("layer-map"):
        for entry in re.findall(r"'([^']*)'", node.text or ""):
            layer = entry.split(":")[0].strip().split(".")[0]
            if layer in FORBIDDEN:
                misses.append(f"layer map entry {entry}")
    for node in root.iter():
        if node.tag in ("connection", "symbols") and names_in(node.text) & FORBIDDEN:
            misses.append(f"{node.tag} {node.text}")
    return misses


def check_lyp(path):
    root = ElementTree.parse(path).getroot()
    misses = []
    for node in root.iter("properties"):
        name = node.findtext("name") or ""
        if names_in(name) & FORBIDDEN:
            misses.append(f"layer properties {' '.join(name.split())}")
    return misses


def check_map(path):
    misses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            layer = line.split(":")[0].strip().split(".")[0]
            if layer in FORBIDDEN:
                misses.append(f"line {number}: {line.strip()}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="check the derived seven-layer kit")
    parser.add_argument("--dir", default="build/kit")
    parser.add_argument("--lef")
    parser.add_argument("--tracks")
    parser.add_argument("--rc")
    parser.add_argument("--lyt")
    parser.add_argument("--lyp")
    parser.add_argument("--map")
    args = parser.parse_args()

    files = {
        "lef": args.lef or os.path.join(args.dir, "asap7_tech_7m.lef"),
        "tracks": args.tracks or os.path.join(args.dir, "make_tracks.tcl"),
        "rc": args.rc or os.path.join(args.dir, "setRC.tcl"),
        "lyt": args.lyt or os.path.join(args.dir, "asap7_7m.lyt"),
        "lyp": args.lyp or os.path.join(args.dir, "asap7_7m.lyp"),
        "map": args.map or os.path.join(args.dir, "asap7_7m.map"),
    }
    checks = {"lef": check_lef, "tracks": check_tracks, "rc": check_rc, "lyt": check_lyt, "lyp": check_lyp, "map": check_map}

    if args.lyt and not args.map:
        del files["map"]

    failed = 0
    for kind, path in files.items():
        if not os.path.exists(path):
            print(f"FAIL {kind}: {path} is missing")
            failed += 1
            continue
        misses = checks[kind](path)
        print(f"{'FAIL' if misses else 'ok'}   {kind}: {path}")
        for miss in misses:
            print(f"       {miss}")
        failed += bool(misses)
    print(f"{len(files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
