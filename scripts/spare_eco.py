import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "H", "L", "GCLK"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name + " "


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_wiring(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: expected instance, pin and net, got '{text}'")
            lines.append(tuple(fields))
    if not lines:
        fail(f"{path}: no connections")
    return lines


class Netlist:
    statement = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
    pin = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.header_end = self.text.find("\n", self.text.rfind("\n wire ")) + 1
        if self.header_end <= 0:
            fail(f"{path}: no wire declarations")
        self.cells = {}
        self.spans = {}
        for match in self.statement.finditer(self.text, self.header_end):
            master, name = match.group(1), plain(match.group(2))
            pins = {pin: plain(net.strip()) for pin, net in self.pin.findall(match.group(3))}
            self.cells[name] = (master, pins)
            self.spans[name] = match.span()
        if not self.cells:
            fail(f"{path}: no cell instances")
        self.wires = set(re.findall(r"^ wire (\S+);", self.text[:self.header_end], re.M))
        self.ports = set(re.findall(r"^ (?:input|output) (?:\[\d+:\d+\] )?(\S+);", self.text[:self.header_end], re.M))

    def has_net(self, net):
        return net in self.wires or re.sub(r"\[\d+\]$", "", net) in self.ports

    def write(self, path, new_wires, changed, drop_port=None):
        pieces = []
        position = self.header_end
        header = self.text[:self.header_end]
        if drop_port:
            header, count = re.subn(rf",\n    {drop_port}\);", ");", header)
            header, count_decl = re.subn(rf"^ output (\[\d+:\d+\] )?{drop_port};", rf" wire \1{drop_port};", header, flags=re.M)
            if count != 1 or count_decl != 1:
                fail(f"port {drop_port} is not the last port of the module")
        pieces.append(header)
        pieces.extend(f" wire {net};\n" for net in sorted(new_wires))
        for name in sorted(changed, key=lambda key: self.spans[key][0]):
            start, end = self.spans[name]
            pieces.append(self.text[position:start])
            master, pins = self.cells[name]
            connections = ",\n    ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            pieces.append(f" {master} {escaped(name)} ({connections});\n")
            position = end
        pieces.append(self.text[position:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def loads_of(cells):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    return loads


def next_in_chain(cells, loads, flop):
    frontier = [cells[flop][1].get("QN")]
    found = []
    for depth in range(8):
        following = []
        for net in frontier:
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if pin == "SI":
                    found.append(name)
                elif PASS_THROUGH.match(master) and "Y" in pins:
                    following.append(pins["Y"])
        frontier = following
    if len(found) > 1:
        fail(f"scan chain forks after {flop}: {', '.join(found)}")
    return found[0] if found else None


def trace_chains(cells, chains_path):
    loads = loads_of(cells)
    chains = []
    with open(chains_path) as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "length", "first", "last"]:
            fail(f"{chains_path}: unexpected header {header}")
        for line in handle:
            index, clock, length, first, last = line.split()
            members = [first]
            while members[-1] != last:
                following = next_in_chain(cells, loads, members[-1])
                if following is None or len(members) > 100000:
                    fail(f"chain {index} ends at {members[-1]}, not at {last}")
                members.append(following)
            chains.append((index, clock, int(length), members))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the base")
    parser.add_argument("--wiring", required=True)
    parser.add_argument("--chains", required=True, help="scan chains of the base")
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-no-scan-out", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    wiring = read_wiring(args.wiring)
    cells = netlist.cells

    # the base chains, traced before any change
    base_chains = trace_chains(cells, args.chains)
    for index, clock, length, members in base_chains:
        if len(members) != length:
            fail(f"chain {index} has {len(members)} flops in the netlist and {length} in {args.chains}")

    # every named cell, pin and net of the base
    new_wires = set()
    moved = []
    used = set()
    for instance, pin, net in wiring:
        if instance not in cells:
            fail(f"no instance {instance} in {args.netlist}")
        master, pins = cells[instance]
        old = pins.get(pin)
        if instance.startswith("spare_"):
            group = instance.split("_")[1]
            used.add(instance)
            if pin in OUTPUT_PINS:
                if old is not None:
                    fail(f"{instance} output {pin} is already on {old}")
            elif old != f"spare_{group}_tie_low" and not (pin == "CLK" and old is not None) \
                    or net.endswith("_tie_low") and net != f"spare_{group}_tie_low":
                fail(f"{instance} input {pin} is on {old}, not on its tie net")
        elif old is None:
            fail(f"{instance} has no pin {pin} connected in the base")
        if not netlist.has_net(net):
            new_wires.add(net)
        moved.append((instance, pin, old, net))
        pins[pin] = net

    # each new net has one driver and at least one load
    drivers = defaultdict(list)
    loads = loads_of(cells)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net].append(name)
    for net in sorted(new_wires):
        if len(drivers[net]) != 1 or not loads.get(net):
            fail(f"new net {net} has drivers {drivers[net]} and {len(loads.get(net, []))} loads")
    for instance in sorted(used):
        master, pins = cells[instance]
        listed = {pin for name, pin, net in wiring if name == instance}
        tied = [pin for pin, net in pins.items() if net.endswith("_tie_low") and pin not in OUTPUT_PINS | listed]
        if tied:
            fail(f"used spare {instance} still has {', '.join(tied)} on its tie net")

    changed = {instance for instance, pin, old, net in moved}
    netlist.write(args.out, new_wires, changed)
    netlist.write(args.out_no_scan_out, new_wires, changed, drop_port="scan_out")

    # the chains again, with a spare flop where the wiring put one
    with open(args.chains_out, "w") as handle:
        handle.write("chain clock length first last\n")
        for index, clock, length, members in trace_chains(cells, args.chains):
            if len(members) != length:
                print(f"spare eco chain {index}: {length} to {len(members)} flops")
            handle.write(f"{index} {clock} {len(members)} {members[0]} {members[-1]}\n")

    spares_by_group = defaultdict(list)
    for instance in used:
        spares_by_group[instance.split("_")[1]].append(instance)
    for instance, pin, old, net in moved:
        print(f"spare eco {instance}/{pin}: {old} -> {net}")
    print(f"spare eco: {len(used)} spares in {len(spares_by_group)} groups "
          f"({', '.join(f'{group} {len(names)}' for group, names in sorted(spares_by_group.items()))}), "
          f"{len(moved)} pins moved, {len(new_wires)} new nets, no cell added or removed")


if __name__ == "__main__":
    main()
