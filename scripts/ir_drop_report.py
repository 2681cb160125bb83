#!/usr/bin/env python3
"""Writes the static IR drop of the routed block as the sign-off run found it."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from check_targets import Unreadable, config_tables, read_sources
from track_share_report import table

RAILS = ("VDD", "VSS")
BANK = "fakeram_256x64"
DROP_ITEM = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)")
SOURCE_NOTE = re.compile(r"(\w+) at the (\d+) points of power\.sources")
LOG_FIELDS = {"supply": "Supply voltage", "power": "Total power", "worst": "Worstcase IR drop"}
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def section(table, *keys):
    for key in keys:
        if not isinstance(table, dict) or key not in table:
            raise Unreadable(f"report.json has no {'.'.join(keys)}")
        table = table[key]
    return table


def read_log(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        for key, label in LOG_FIELDS.items():
            match = re.fullmatch(rf"{label}\s*:\s*(\S+) (V|W)", line.strip())
            if match:
                values[key] = float(match.group(1))
    missing = [LOG_FIELDS[key] for key in LOG_FIELDS if key not in values]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    return values


def read_voltages(path, banks, node, x_um, y_um, highest):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != VOLTAGE_HEADER:
        raise Unreadable(f"{path}: header is not {VOLTAGE_HEADER}")
    nodes = {}
    at_worst = None
    voltages = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            instance, terminal, layer = fields[:3]
            x, y, volts = (float(field) for field in fields[3:])
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        if instance in banks:
            nodes.setdefault(instance, []).append((volts, layer, x, y))
        if instance == node and abs(x - x_um) < 0.0005 and abs(y - y_um) < 0.0005:
            at_worst = (volts, layer)
        voltages.append(volts)
    if not voltages:
        raise Unreadable(f"{path}: no nodes")
    extreme = max(voltages) if highest else min(voltages)
    if at_worst is None:
        raise Unreadable(f"{path}: no node of {node} at ({x_um:.3f}, {y_um:.3f})")
    if abs(at_worst[0] - extreme) > 1e-6:
        raise Unreadable(f"{path}: the worst node of report.json is at {at_worst[0]} V, the file's extreme is {extreme} V")
    missing = sorted(set(banks) - set(nodes))
    if missing:
        raise Unreadable(f"{path}: no node of {', '.join(missing)}")
    return nodes, at_worst[1]


def read_bank_power(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != POWER_HEADER:
        raise Unreadable(f"{path}: header is not {POWER_HEADER.expandtabs(1)}")
    banks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            instance, cell = fields[:2]
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            watts = []
        if len(watts) != 4:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        if cell == BANK:
            banks[instance] = watts[3] * 1000
    if not banks:
        raise Unreadable(f"{path}: no instance of {BANK}")
    return banks


def macro_adder(config_path):
    values = [table.get("power", {}).get("macro_mw", {}).get(BANK) for table in config_tables(config_path)]
    values = [value for value in values if value is not None]
    if len(values) != 1:
        raise Unreadable(f"{config_path} and its include state power.macro_mw for {BANK} {len(values)} times")
    return float(values[0])


def report(results, config_path):
    summary_path = results / "report.json"
    if not results.is_dir():
        raise Unreadable(f"no sign-off results in {results}: run make signoff")
    summary = json.loads(summary_path.read_text())

    # results of another layout would be reported as this one's
    for name, digest in section(summary, "inputs").items():
        if not Path(name).is_file() or sha256(name) != digest:
            raise Unreadable(f"{name} changed after the sign-off run in {results}: run make signoff")

    check = section(summary, "checks", "ir")
    items = {item.get("name"): item for item in section(summary, "checks", "ir", "items")}
    notes = " ".join(section(summary, "checks", "ir", "notes"))
    power_notes = [note for note in section(summary, "checks", "power", "notes") if BANK in note]
    if not power_notes:
        raise Unreadable(f"report.json's power notes say nothing of {BANK}")
    power_mw = float(section(summary, "figures", "power_mw"))
    macro_mw = float(section(summary, "figures", "macro_power_mw"))
    source_counts = {net: int(count) for net, count in SOURCE_NOTE.findall(notes)}

    rails = {}
    for net in RAILS:
        if f"drop/{net}" not in items:
            raise Unreadable(f"report.json has no ir item drop/{net}")
        text = items[f"drop/{net}"].get("text", "")
        match = DROP_ITEM.fullmatch(text)
        if not match:
            raise Unreadable(f"cannot read ir item drop/{net}: '{text}'")
        percent, limit, millivolts, node = float(match[1]), float(match[2]), float(match[3]), match[4]
        rails[net] = {"percent": percent, "limit": limit, "mv": millivolts, "node": node,
                      "x": float(match[5]), "y": float(match[6]), "status": items[f"drop/{net}"].get("status", "?"),
                      "log": read_log(results / "ir" / f"{net}.log")}
        if net not in source_counts:
            raise Unreadable(f"report.json's ir notes name no sources for {net}")

    bank_power = read_bank_power(results / "power" / "instances.tsv")
    supply = rails["VDD"]["log"]["supply"]
    if supply <= 0:
        raise Unreadable(f"VDD supply of {supply} V in ir/VDD.log")
    for net in RAILS:
        rail = rails[net]
        if abs(rail["log"]["worst"] * 1000 - rail["mv"]) > 0.1:
            raise Unreadable(f"ir/{net}.log gives a worst drop of {rail['log']['worst']} V, report.json {rail['mv']} mV")
        # the vdd file's worst node is its lowest voltage, the vss file's its highest
        rail["banks"], rail["layer"] = read_voltages(results / "ir" / f"{net}.voltage.csv", bank_power,
                                                     rail["node"], rail["x"], rail["y"], net == "VSS")

    adder = macro_adder(config_path)
    expected = sum(bank_power.values()) + adder * len(bank_power)
    if abs(expected - macro_mw) > 0.01:
        raise Unreadable(f"SRAM power in report.json is {macro_mw:.3f} mW, Liberty plus {adder} mW each gives {expected:.3f} mW")

    sources = read_sources(config_path)
    for net in RAILS:
        if len(sources.get(net, [])) != source_counts[net]:
            raise Unreadable(f"{config_path} has {len(sources.get(net, []))} {net} sources, the sign-off run used {source_counts[net]}")

    current_ma = 1000 * rails["VDD"]["log"]["power"] / supply
    lines = [
        f"Static IR drop of the routed block, from the sign-off run in {results}",
        "",
        f"Sign-off's ir check: {check.get('status', '?')}. Every power, current and drop figure below rests on",
        "the SRAM's typical-only model, so each is an estimate.",
        "",
        f"Supply                 {supply:.3f} V, limit {rails['VDD']['limit']:g} % of it on each rail",
        f"Workload power at TT   {power_mw:.2f} mW, estimate",
        f"SRAM power             {macro_mw:.2f} mW in {len(bank_power)} banks, estimate",
        f"Total current          {current_ma:.1f} mA, estimate (the solver's total power over the supply)",
        "",
        "Worst drop of each rail (estimates)",
        "",
    ]
    lines += table([dict(rail, net=net) for net, rail in rails.items()], [
        ("rail", "net", ""),
        ("drop mV", "mv", ".1f"),
        ("drop %", "percent", ".2f"),
        ("x um", "x", ".3f"),
        ("y um", "y", ".3f"),
        ("layer", "layer", ""),
        ("node", "node", ""),
        ("sign-off item", "status", ""),
    ])

    rows = []
    for bank in sorted(bank_power):
        row = {"bank": bank, "power": bank_power[bank] + adder}
        for net in RAILS:
            reference = rails[net]["log"]["supply"]
            volts, layer, x, y = max(rails[net]["banks"][bank], key=lambda node: abs(node[0] - reference))
            row[net] = abs(volts - reference) * 1000
            row[net + "_percent"] = 100 * abs(volts - reference) / supply
            row[net + "_node"] = f"{x:.3f}, {y:.3f}, {layer}"
        rows.append(row)
    lines += [
        "",
        "Drop at each bank (estimates)",
        "",
        "Sign-off's voltage files hold one node for each supply terminal of an instance, placed as listed",
        "below, and no voltages over a bank's area. Each bank's drop is the drop at that node, in percent",
        f"of the VDD supply. A bank's power is its Liberty power from power/instances.tsv plus {adder:g} mW.",
        "",
    ]
    lines += table(rows, [
        ("bank", "bank", ""),
        ("power mW", "power", ".3f"),
        ("VDD mV", "VDD", ".2f"),
        ("VDD %", "VDD_percent", ".2f"),
        ("VSS mV", "VSS", ".2f"),
        ("VSS %", "VSS_percent", ".2f"),
        ("VDD node x, y um, layer", "VDD_node", ""),
        ("VSS node x, y um, layer", "VSS_node", ""),
    ])

    lines += [
        "",
        f"Feed points used as sources, from {config_path} [power] sources",
        "",
    ]
    for net in RAILS:
        points = sources[net]
        layers = sorted({point[0] for point in points})
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        lines.append(f"{net}  {len(points)} points on {', '.join(layers)}, "
                     f"x {', '.join(f'{x:.3f}' for x in xs)} um, y {', '.join(f'{y:.3f}' for y in ys)} um")
    lines += [
        "",
        f"Sign-off's note: {notes}",
        "",
        "SRAM model",
        "",
        f"Each {BANK} is taken at its Liberty power plus {adder:g} mW (power.macro_mw), because its Liberty",
        "model is typical-only. Sign-off's note on it:",
        "",
        *(f"  {note}" for note in power_notes),
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="folder of a sign-off run with the power and ir checks")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    try:
        text = report(Path(args.results), args.config)
    except (Unreadable, OSError, KeyError, ValueError, TypeError) as error:
        out.unlink(missing_ok=True)
        print(f"FAIL cannot report: {error}", file=sys.stderr)
        return 1
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
