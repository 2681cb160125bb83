#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_cap", "max_length", "fanout", "gate_clone", "clone")
PORT_PREFIXES = ("input", "output")
CLOCK_PORTS = ("clk", "ed_clk")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    text = path.read_text()
    body = re.search(r"\bmodule\s+ipred\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path}: no module ipred")
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    for match in statement.finditer(body.group(1)):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        nets = {}
        for pin, net in connection.findall(pins):
            parts = net.strip("{} \n").split(",") if net.startswith("{") else [net]
            nets[pin] = [part.strip().lstrip("\\") for part in parts if part.strip()]
        cells[name] = (master, nets)
    if not cells:
        fail(f"{path}: no cell instances read")
    return cells


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return found.group(1) if found else "-"


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if len(parts) == 2:
        return parts[0]
    if parts[0] in ("u_edge_store", "u_datapath", "u_front_end"):
        second = re.sub(r"\[\d+\]$", "[*]", parts[1])
        if re.match(r"u_(above|left)_bank\d", second):
            second = "banks"
        return f"{parts[0]}.{second}"
    return parts[0]


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("foreach "):
            break
        found = pattern.match(line)
        if not found:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if "clk" not in activity or activity["clk"][0] <= 0:
        fail(f"{path}: no toggle rate of clk")
    return activity


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the workload by group, unit, clock tree level, threshold and register group")
    parser.add_argument("--results", required=True, type=Path, help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--hold-list", required=True, type=Path, help="hold buffers with their class, one a line")
    parser.add_argument("--activity", required=True, type=Path, help="sign-off's pin activity of the workload")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    report = args.results / "report.json"
    instances = args.results / "power" / "instances.tsv"
    for path in (report, instances, args.netlist, args.hold_list, args.activity):
        if not path.is_file():
            fail(f"missing {path}")
    figures = json.loads(report.read_text()).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report}: no figure {key}")

    power = {}
    with instances.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{instances}:{number}: cannot parse {line!r}")
            power[fields[0]] = (fields[1], *(float(value) * 1000.0 for value in fields[2:]))
    if not power:
        fail(f"{instances}: no instances")

    hold_class = {}
    for number, line in enumerate(args.hold_list.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) < 2:
            fail(f"{args.hold_list}:{number}: cannot parse {line!r}")
        hold_class[fields[0]] = fields[1]

    cells = read_netlist(args.netlist)
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, nets) in cells.items():
        for pin, members in nets.items():
            for net in members:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # clock network from the ports through buffers, inverters and gates
    tree_level = {}
    gate_of = {}
    frontier = [(net, 0, "ungated") for net in CLOCK_PORTS]
    seen = set()
    while frontier:
        net, level, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, []):
            master = cells[load][0]
            if re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
                tree_level[load] = level
                gate_of[load] = gate
                frontier.extend((out, level + 1, gate) for out in cells[load][1].get("Y", []))
            elif master.startswith("ICG") and pin == "CLK":
                tree_level[load] = level
                gate_of[load] = load
                frontier.extend((out, level + 1, load) for out in cells[load][1].get("GCLK", []))
    if not tree_level:
        fail("no clock buffer found behind the clock ports")

    def group_of(name, master):
        if master.startswith("fakeram"):
            return "SRAM"
        if PHYSICAL.match(master):
            return "physical"
        if master.startswith("ICG"):
            return "clock gates"
        if name in tree_level:
            return "clock buffers"
        if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master):
            return "spare cells" if name.startswith("spare") else "flops"
        if name.startswith("spare"):
            return "spare cells"
        if name in hold_class or name.startswith("hold"):
            return "hold buffers"
        if name.startswith(REPAIR_PREFIXES):
            return "repair buffers"
        if name.startswith(PORT_PREFIXES):
            return "port buffers"
        return "logic"

    # units: named cells by their name, the rest by the nearest register or bank that they feed
    unit = {}
    queue = collections.deque()
    for name, (master, nets) in cells.items():
        found = unit_of(name)
        if found and group_of(name, master) not in ("clock buffers",):
            unit[name] = found
            queue.append(name)
    while queue:
        name = queue.popleft()
        master, nets = cells[name]
        for pin, members in nets.items():
            if pin in OUTPUT_PINS or pin in ("CLK",):
                continue
            for net in members:
                driver = drivers.get(net)
                if driver and driver not in unit and driver not in tree_level and not cells[driver][0].startswith("ICG"):
                    unit[driver] = unit[name]
                    queue.append(driver)

    missing = [name for name in cells if name not in power and not PHYSICAL.match(cells[name][0])]
    if missing:
        fail(f"{len(missing)} netlist cells have no power figure, for example {missing[0]}")

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_vt = collections.defaultdict(lambda: [0, 0.0])
    by_level = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    by_gate = collections.defaultdict(lambda: [0, 0.0])
    by_hold = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for name, (master, internal, switching, leakage, cell_total) in power.items():
        group = group_of(name, master)
        if group in ("SRAM", "physical"):
            continue
        total += cell_total
        entry = by_group[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += cell_total
        vt = vt_of(master)
        by_vt[(group, vt)][0] += 1
        by_vt[(group, vt)][1] += cell_total
        if group in ("clock buffers", "clock gates"):
            level = by_level[tree_level.get(name, -1)]
            level[0] += 1
            level[1] += cell_total
            level[2][re.sub(r"_ASAP7_75t", "", master)] += 1
            by_gate["ungated" if gate_of.get(name, "ungated") == "ungated" else "behind gates"][0] += 1
            by_gate["ungated" if gate_of.get(name, "ungated") == "ungated" else "behind gates"][1] += cell_total
        elif group == "hold buffers":
            by_hold[hold_class.get(name, "unclassed")][0] += 1
            by_hold[hold_class.get(name, "unclassed")][1] += cell_total
        if group not in ("clock buffers", "clock gates", "spare cells"):
            key = unit.get(name, "ports and unattributed")
            by_unit[key][0] += 1
            by_unit[key][1] += cell_total
            if group == "flops":
                by_unit[key][2] += cell_total

    # registers by group and clock: share of cycles clocked and with new data, from the workload's pin activity
    activity = read_activity(args.activity)
    clock_rate = activity["clk"][0] / 2.0
    registers = []
    for name, (master, internal, switching, leakage, cell_total) in power.items():
        if group_of(name, master) != "flops":
            continue
        clock_net = cells[name][1].get("CLK", [None])[0]
        driver = drivers.get(clock_net)
        if driver is None:
            gate = "clock port"
        elif cells[driver][0].startswith("ICG"):
            gate = driver
        else:
            gate = gate_of.get(driver, "ungated")
        if gate == "ungated":
            gate = "clock port"
        clock_pin = activity.get(f"{name}.CLK")
        output_pin = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if clock_pin is None or output_pin is None:
            fail(f"no activity for register {name}")
        registers.append((name, gate, clock_pin[0] / 2.0 / clock_rate, output_pin[0] / clock_rate, internal, cell_total))
    if not registers:
        fail("no registers found")

    # internal energy of a register: one part for each clock cycle that reaches it, one for each change of its data
    sxx = sxy = syy = sx = sy = sxz = syz = 0.0
    for _, _, clocked, changed, internal, _ in registers:
        sxx += clocked * clocked
        sxy += clocked * changed
        syy += changed * changed
        sxz += clocked * internal
        syz += changed * internal
    determinant = sxx * syy - sxy * sxy
    if determinant <= 0:
        fail("register activity gives no fit of clock and data energy")
    clock_part = (sxz * syy - syz * sxy) / determinant
    data_part = (sxx * syz - sxy * sxz) / determinant

    by_register = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, set()])
    for name, gate, clocked, changed, internal, cell_total in registers:
        entry = by_register[(unit.get(name, "ports and unattributed"), register_group(name))]
        entry[0] += 1
        entry[1] += cell_total
        entry[2] += clocked
        entry[3] += changed
        entry[4] += clock_part * clocked
        entry[5].add(re.sub(r"\[\d+\]", "[*]", gate))

    cell_figure = figures["power_mw"] - figures["macro_power_mw"]
    lines = []
    lines.append(f"power from {args.results}")
    lines.append(f"power_mw {figures['power_mw']:.3f} macro_power_mw {figures['macro_power_mw']:.3f} cell_power_mw {cell_figure:.3f}")
    lines.append(f"clock_power_mw {figures['clock_power_mw']:.3f} sequential_power_mw {figures['sequential_power_mw']:.3f} "
                 f"combinational_power_mw {figures['combinational_power_mw']:.3f} leakage_power_mw {figures['leakage_power_mw']:.3f}")
    lines.append(f"standard cells summed {total:.3f} mW")
    if abs(total - cell_figure) > 0.01 * cell_figure:
        lines.append(f"FAIL the cells sum to {total:.3f} mW against {cell_figure:.3f} mW of sign-off")
    lines.append("")
    lines.append(f"{'group':<16}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}{'share':>8}")
    for group, (count, internal, switching, leakage, cell_total) in sorted(by_group.items(), key=lambda item: -item[1][4]):
        lines.append(f"group {group:<16}{count:>8}{internal:>10.3f}{switching:>11.3f}{leakage:>9.4f}{cell_total:>9.3f}{100 * cell_total / total:>7.1f}%")
    lines.append("")
    lines.append(f"{'threshold':<28}{'cells':>8}{'total':>9}")
    for (group, vt), (count, cell_total) in sorted(by_vt.items()):
        lines.append(f"vt {group + ' ' + vt:<28}{count:>8}{cell_total:>9.3f}")
    lines.append("")
    lines.append("clock tree by level from the port (gates at the level of their clock input)")
    for level, (count, cell_total, masters) in sorted(by_level.items()):
        mix = ", ".join(f"{master} {number}" for master, number in masters.most_common(4))
        lines.append(f"tree level {level:>2}{count:>6}{cell_total:>9.3f}   {mix}")
    for gate, (count, cell_total) in sorted(by_gate.items()):
        lines.append(f"tree {gate:<13}{count:>6}{cell_total:>9.3f}")
    lines.append("")
    for name, (count, cell_total) in sorted(by_hold.items(), key=lambda item: -item[1][1]):
        lines.append(f"hold {name:<10}{count:>6}{cell_total:>9.3f}")
    lines.append("")
    lines.append(f"{'unit':<36}{'cells':>8}{'total':>9}{'flops':>9}")
    for name, (count, cell_total, flop_total) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        lines.append(f"unit {name:<36}{count:>8}{cell_total:>9.3f}{flop_total:>9.3f}")
    lines.append("")
    lines.append(f"register energy fit: {clock_part * 1000:.3f} uW a register clocked every cycle, "
                 f"{data_part * 1000:.3f} uW a register whose data changes every cycle")
    lines.append(f"{'register group':<64}{'regs':>6}{'total':>9}{'clocked':>9}{'changed':>9}{'clock pins':>11}  clock")
    for (unit_name, group), (count, cell_total, clocked, changed, clock_power, gates) in sorted(by_register.items(), key=lambda item: -item[1][1]):
        if cell_total < 0.005:
            continue
        gate_text = ",".join(sorted(gates)) if len(gates) <= 2 else f"{len(gates)} clocks"
        lines.append(f"register {group:<64}{count:>6}{cell_total:>9.3f}{100 * clocked / count:>8.1f}%{100 * changed / count:>8.1f}%"
                     f"{clock_power:>11.3f}  {gate_text}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if any(line.startswith("FAIL") for line in lines):
        sys.exit(1)


if __name__ == "__main__":
    main()
