#!/usr/bin/env python3
"""Derive the SRAM's derates from the kit's own cells at SS, TT and FF.

The SRAM has a typical Liberty only. Its delays take the largest SS/TT ratio
of the kit's flip-flop and buffer delays as the late factor and the smallest
FF/TT ratio as the early factor. Its setup check takes the largest SS/TT ratio
of the flip-flop's setup, and its hold check the largest ratio of the
flip-flop's hold at either corner, because a shorter hold requirement would be
the optimistic side. Each arc is read at 20 ps input slew and 2.88 fF load. A
constraint under 5 ps at TT has no usable scale and is left out. The 5%
on-chip variation is stacked on every factor.
"""

import argparse
import glob
import gzip
import os
import re
import sys

OCV = 0.05
SLEW = 20.0
LOAD = 2.88

MIN_CONSTRAINT = 5.0

# class, cell, pin, related pin, timing type, table kinds, library group
ARCS = [
    ("delay", "DFFHQNx1", "QN", "CLK", "rising_edge", ("cell_rise", "cell_fall"), "SEQ"),
    ("delay", "BUFx4", "Y", "A", "combinational", ("cell_rise", "cell_fall"), "INVBUF"),
    ("setup", "DFFHQNx1", "D", "CLK", "setup_rising", ("rise_constraint", "fall_constraint"), "SEQ"),
    ("hold", "DFFHQNx1", "D", "CLK", "hold_rising", ("rise_constraint", "fall_constraint"), "SEQ"),
]
VTS = {"RVT": "R", "LVT": "L"}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_after(text, start):
    """Text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def numbers(line):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", line)]


def interpolate(axis, value):
    for index in range(len(axis) - 1):
        if axis[index] <= value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    raise ValueError(f"{value} outside the table axis {axis}")


def table_value(table):
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table).group(1))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", table.split("values", 1)[1])]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        raise ValueError("table shape does not match its axes")
    # delay tables are slew by load, constraint tables are data slew by clock slew
    second = LOAD if max(index_2) < 100 else SLEW
    row, row_fraction = interpolate(index_1, SLEW)
    column, column_fraction = interpolate(index_2, second)
    low = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * column_fraction
    high = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * column_fraction
    return low + (high - low) * row_fraction


def arc_values(text, cell, pin, related, timing_type, kinds):
    match = re.search(r"cell\s*\(\s*" + re.escape(cell) + r"\s*\)", text)
    if not match:
        raise ValueError(f"cell {cell} not found")
    body = block_after(text, match.start())
    pin_match = re.search(r"\bpin\s*\(\s*" + re.escape(pin) + r"\s*\)", body)
    if not pin_match:
        raise ValueError(f"pin {pin} of {cell} not found")
    pin_body = block_after(body, pin_match.start())
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
        timing_body = block_after(pin_body, timing.start())
        if f'related_pin : "{related}"' not in timing_body:
            continue
        if not re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;", timing_body):
            if timing_type != "combinational" or "timing_type" in timing_body:
                continue
        values = {}
        for kind in kinds:
            table_match = re.search(r"\b" + kind + r"\s*\(", timing_body)
            if not table_match:
                raise ValueError(f"{kind} missing on {cell}/{pin}")
            values[kind] = table_value(block_after(timing_body, table_match.start()))
        return values
    raise ValueError(f"no {timing_type} arc from {related} on {cell}/{pin}")


def library(directory, group, vt, corner):
    names = glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
    if len(names) != 1:
        raise ValueError(f"expected one {group} {vt} {corner} library, found {len(names)}")
    return read_text(names[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    arguments = parser.parse_args()

    texts = {}
    ratios = {"delay": [], "setup": [], "hold": []}
    print(f"{'arc':38} {'TT ps':>8} {'SS/TT':>7} {'FF/TT':>7}")
    for arc_class, cell, pin, related, timing_type, kinds, group in ARCS:
        for vt, suffix in VTS.items():
            values = {}
            for corner in ("TT", "SS", "FF"):
                key = (group, vt, corner)
                if key not in texts:
                    texts[key] = library(arguments.lib_dir, group, vt, corner)
                name = f"{cell}_ASAP7_75t_{suffix}"
                values[corner] = arc_values(texts[key], name, pin, related, timing_type, kinds)
            for kind in kinds:
                typical = values["TT"][kind]
                label = f"{cell}_{suffix} {timing_type} {kind}"
                if arc_class != "delay" and abs(typical) < MIN_CONSTRAINT:
                    print(f"{label:38} {typical:8.2f}  left out")
                    continue
                slow = values["SS"][kind] / typical
                fast = values["FF"][kind] / typical
                ratios[arc_class].append((slow, fast))
                print(f"{label:38} {typical:8.2f} {slow:7.3f} {fast:7.3f}")

    for arc_class, pairs in ratios.items():
        if not pairs:
            print(f"no usable {arc_class} arc")
            return 1

    delay_late = max(slow for slow, fast in ratios["delay"])
    delay_early = min(fast for slow, fast in ratios["delay"])
    setup_late = max(slow for slow, fast in ratios["setup"])
    hold_early = max(max(slow, fast) for slow, fast in ratios["hold"])
    print(f"delay late {delay_late:.3f}, with ocv {delay_late * (1 + OCV):.3f}")
    print(f"delay early {delay_early:.3f}, with ocv {delay_early * (1 - OCV):.3f}")
    print(f"setup check late {setup_late:.3f}, with ocv {setup_late * (1 + OCV):.3f}")
    print(f"hold check early {hold_early:.3f}, with ocv {hold_early * (1 + OCV):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
