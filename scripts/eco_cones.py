#!/usr/bin/env python3
"""Logic that differs between two synthesized netlists of the block, as a change list for a functional ECO.

Both netlists are simulated on the same patterns: ports and register, clock-gate and macro outputs are free
inputs named alike in both, and gates follow their Liberty functions. The patterns are drawn with several
densities of ones, so that wide comparisons and decodes are hit. A register, macro or port input whose
pattern differs between the netlists is a changed endpoint. The new netlist's cone of each changed endpoint
is copied back to the nets whose pattern, or its complement, an old net already carries. Those are named by
their old driver's instance and pin, so that the change list applies to the routed database, where the
synthesized nets may carry buffers. The simulation only proposes the patch: the equivalence check of the
changed layout against the new netlist proves it."""

import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy

WORDS = 512
DENSITIES = (0.5, 0.125, 0.875, 0.03125)
INSTANCE = re.compile(r'^(\S+) (\\\S+|[A-Za-z_][\w$]*) ?\((.*)\)$')
PIN = re.compile(r'\.(\w+) ?\(([^()]*)\)')
PLAIN_CELL = re.compile(r'_ASAP7_75t_(?:R|L|SL)$')
FAMILY = re.compile(r'^([A-Z0-9]+?)(?:x\d+(?:p\d+)?[a-z]*|xp\d+)_ASAP7_75t_(?:R|L|SL)$')
SYMMETRIC = re.compile(r'^(AND|OR|NAND|NOR|XOR|XNOR)\d$')
INVERTER = 'INVx1_ASAP7_75t_R'


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def read_liberty(paths):
    """output pin functions and input pins of every cell, and which cells are sequential"""
    functions = defaultdict(dict)
    inputs = defaultdict(set)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text))
        for match, following in zip(cells, cells[1:] + [None]):
            cell = match.group(1)
            body = text[match.end():following.start() if following else len(text)]
            if re.search(r'\b(ff|latch|clock_gating_integrated_cell|memory)\b\s*[(:]', body):
                sequential.add(cell)
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)',
                                   body, re.S):
                name = pin.group(1).split('[')[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                if not direction:
                    continue
                if direction.group(1) == 'output':
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                    functions[cell][name] = function.group(1) if function else None
                elif direction.group(1) == 'input':
                    inputs[cell].add(name)
    return functions, inputs, sequential


def compile_function(expression):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    if not re.fullmatch(r'[\w\s&|^~()]*', text):
        raise SystemExit(f'unreadable cell function: {expression}')
    return compile(text, expression, 'eval')


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [part.strip() for part in expression.strip('{} ').split(',')]
    return [expression]


class Netlist:
    def __init__(self, path, functions, sequential, skipped=()):
        self.path = path
        self.ports = {'input': [], 'output': []}
        self.instances = {}
        self.read(path)
        self.instances = {name: value for name, value in self.instances.items()
                          if not any(fnmatch.fnmatchcase(name, pattern) for pattern in skipped)}
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        for port in self.ports['input']:
            self.driver[port] = ('port', port, None)
        for name, (master, pins) in self.instances.items():
            if master not in functions:
                raise SystemExit(f'{path}: no Liberty view of {master}')
            for pin, nets in pins.items():
                if pin not in functions[master]:
                    continue
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f'{pin}[{len(nets) - 1 - index}]'
                    if net in self.driver:
                        raise SystemExit(f'{path}: {net} has two drivers')
                    self.driver[net] = ('inst', name, bit)
            # an unconnected output of a gate still offers its function to the patch
            if not self.is_boundary(master):
                for pin in set(functions[master]) - set(pins):
                    net = f'{name}/{pin}'
                    pins[pin] = [net]
                    self.driver[net] = ('inst', name, pin)
        self.value = {}
        self.shape = {}

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        start = text.index(');') + 2
        self.raw_net = {}
        self.raw_name = {}
        self.header = None
        for match in re.finditer(r'[^;]*;', text[start:]):
            statement = ' '.join(match.group(0)[:-1].split())
            if not statement or statement.startswith(('wire ', 'endmodule', 'module ')) or statement == 'endmodule':
                continue
            words = statement.split()
            if words[0] in ('input', 'output'):
                names = words[1:]
                width = names.pop(0) if names[0].startswith('[') else None
                for name in ' '.join(names).split(','):
                    name = unescape(name.strip())
                    if width:
                        high, low = (int(value) for value in width[1:-1].split(':'))
                        step = 1 if high >= low else -1
                        self.ports[words[0]].extend(f'{name}[{bit}]' for bit in range(low, high + step, step))
                    else:
                        self.ports[words[0]].append(name)
                continue
            if words[0] == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled: {statement}')
            match_instance = INSTANCE.match(statement)
            if not match_instance:
                raise SystemExit(f'{path}: unreadable statement: {statement[:200]}')
            if self.header is None:
                self.header = text[:start + match.start()]
            name = unescape(match_instance.group(2))
            self.raw_name[name] = match_instance.group(2)
            pins = {}
            for pin, connection in PIN.findall(match_instance.group(3)):
                if connection.strip():
                    bits = split_bits(connection)
                    pins[pin] = [unescape(bit) for bit in bits]
                    for bit in bits:
                        self.raw_net.setdefault(unescape(bit), bit)
            self.instances[name] = (match_instance.group(1), pins)
        if not self.instances:
            raise SystemExit(f'{path}: no instances read')

    def is_boundary(self, master):
        return master in self.sequential or not PLAIN_CELL.search(master)

    def is_buffer(self, master):
        return master.startswith(('BUF', 'HB'))

    def structure(self, net):
        """a digest of the gates behind a net, by cell function without size or threshold, buffers passed through"""
        if net in ("1'b0", "1'b1"):
            return net
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.shape:
                stack.pop()
                continue
            kind, name, pin = self.driver[top]
            if kind == 'port' or self.is_boundary(self.instances[name][0]):
                self.shape[top] = f'{kind}:{name}/{pin}'
                stack.pop()
                continue
            master, pins = self.instances[name]
            inputs = {input_pin: nets[0] for input_pin, nets in pins.items() if input_pin not in self.functions[master]}
            missing = [input_net for input_net in inputs.values()
                       if input_net not in self.shape and input_net not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            terms = {input_pin: self.structure(input_net) for input_pin, input_net in inputs.items()}
            if self.is_buffer(master) and len(terms) == 1:
                self.shape[top] = next(iter(terms.values()))
            else:
                function = FAMILY.match(master).group(1) if FAMILY.match(master) else master
                text = repr((function, pin, canonical(function, terms)))
                self.shape[top] = hashlib.blake2b(text.encode(), digest_size=16).hexdigest()
            stack.pop()
        return self.shape[net]

    def simulate(self, net):
        if net in self.value:
            return self.value[net]
        if net in ("1'b0", "1'b1"):
            return numpy.full(WORDS, 0 if net == "1'b0" else ~numpy.uint64(0), dtype=numpy.uint64)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            if top not in self.driver:
                raise SystemExit(f'{self.path}: {top} has no driver')
            kind, name, pin = self.driver[top]
            if kind == 'port' or self.is_boundary(self.instances[name][0]):
                self.value[top] = source_pattern(name if kind == 'port' else f'{name}/{pin}')
                stack.pop()
                continue
            master, pins = self.instances[name]
            missing = [nets[0] for input_pin, nets in pins.items() if input_pin not in self.functions[master]
                       and nets[0] not in self.value and nets[0] not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            terms = {input_pin: self.simulate(nets[0]) for input_pin, nets in pins.items()
                     if input_pin not in self.functions[master]}
            for output_pin, nets in pins.items():
                if output_pin in self.functions[master]:
                    expression = self.functions[master][output_pin]
                    if expression is None:
                        raise SystemExit(f'{self.path}: {master} has no function for {output_pin}')
                    result = eval(compiled(expression), {}, terms)
                    if not isinstance(result, numpy.ndarray):
                        result = numpy.full(WORDS, ~numpy.uint64(0) if result else 0, dtype=numpy.uint64)
                    self.value[nets[0]] = result
            stack.pop()
        return self.value[net]


CODE = {}


def compiled(expression):
    if expression not in CODE:
        CODE[expression] = compile_function(expression)
    return CODE[expression]


def source_pattern(name):
    """the same free pattern for a source of the same name in both netlists"""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], 'little')
    generator = numpy.random.default_rng(seed)
    blocks = []
    for density in DENSITIES:
        bits = generator.random((WORDS // len(DENSITIES), 64)) < density
        blocks.append(numpy.packbits(bits, axis=1, bitorder='little').view(numpy.uint64).reshape(-1))
    return numpy.concatenate(blocks)


def class_key(pattern):
    """the pattern up to complement, and whether it was complemented"""
    inverted = bool(pattern[0] & numpy.uint64(1))
    canonical = ~pattern if inverted else pattern
    return hashlib.blake2b(canonical.tobytes(), digest_size=16).digest(), inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='netlist that the routed database was built from')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--lib', nargs='+', required=True, help='Liberty files of every cell and macro')
    parser.add_argument('--prefix', default='eco', help='name prefix of added cells and nets')
    parser.add_argument('--inserted', nargs='*', default=[],
                        help='output ports that the layout added or rewired (scan), not compared')
    parser.add_argument('--rebuild', nargs='*', default=[],
                        help='registers whose input cones take the new netlist\'s structure, for the equivalence proof')
    parser.add_argument('--skip', nargs='*', default=[],
                        help='cells of the old netlist that take no part in its logic (spares), left out')
    parser.add_argument('--out', required=True, help='change list')
    parser.add_argument('--patched', help='also write the old netlist with the change list applied')
    args = parser.parse_args()

    functions, _, sequential = read_liberty(args.lib)
    old = Netlist(args.old, functions, sequential, args.skip)
    new = Netlist(args.new, functions, sequential)
    for direction in ('input', 'output'):
        if sorted(old.ports[direction]) != sorted(new.ports[direction]):
            raise SystemExit(f'the {direction} ports differ')

    # registers keep their names; the change may add registers, never remove one
    old_boundary = {name for name, (master, _) in old.instances.items() if old.is_boundary(master)}
    new_boundary = {name for name, (master, _) in new.instances.items() if new.is_boundary(master)}
    if old_boundary - new_boundary:
        raise SystemExit(f'registers removed by the change: {sorted(old_boundary - new_boundary)[:5]}')
    new_registers = sorted(new_boundary - old_boundary)
    for name in new_registers:
        if not new.instances[name][0].startswith('DFF'):
            raise SystemExit(f'{name}: an added boundary cell that is not a flip-flop')

    # old drivers by pattern: ports and registers first, then gates, then buffers
    old_source = {}
    ranked = sorted(old.driver.items(), key=lambda item: (
        0 if item[1][0] == 'port' or old.is_boundary(old.instances[item[1][1]][0]) else
        2 if old.is_buffer(old.instances[item[1][1]][0]) else 1, item[0]))
    for net, driver in ranked:
        key, inverted = class_key(old.simulate(net))
        old_source.setdefault(key, (driver, inverted))

    # endpoints: inputs of registers, clock gates and macros, and output ports
    endpoints = []
    for name in sorted(new_boundary):
        master, pins = new.instances[name]
        old_pins = old.instances[name][1] if name in old.instances else {}
        for pin in sorted(pins):
            if pin in functions[master]:
                continue
            for index, net in enumerate(pins[pin]):
                bit = pin if len(pins[pin]) == 1 else f'{pin}[{len(pins[pin]) - 1 - index}]'
                endpoints.append((f'{name}/{bit}', net, old_pins[pin][index] if pin in old_pins else None))
    for port in new.ports['output']:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted):
            endpoints.append((f'port:{port}', port, port))
    changed = [(endpoint, net) for endpoint, net, old_net in endpoints
               if old_net is None or not numpy.array_equal(new.simulate(net), old.simulate(old_net))]

    # the patch: new cones down to nets that the old netlist already carries
    added = {}
    held = {}
    inverters = {}
    lines = []
    order = []

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return 'const:' + net[-1]
        if net in held:
            return held[net]
        if net in added:
            return f'new:{added[net]}'
        key, inverted = class_key(new.simulate(net))
        if key not in old_source:
            raise SystemExit(f'{net}: no old net carries it')
        (kind, name, pin), old_inverted = old_source[key]
        source = f'port:{name}' if kind == 'port' else f'pin:{name}/{pin}'
        if inverted == old_inverted:
            return source
        if source not in inverters:
            inverter = f'{args.prefix}_inverter_{len(inverters)}'
            inverters[source] = inverter
            lines.append(f'add {inverter} {INVERTER} A={source} Y=new:{inverter}_Y')
        return f'new:{inverters[source]}_Y'

    def cone(nets):
        """new cells that build these nets from nets that the old netlist carries"""
        found = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in added or net in ("1'b0", "1'b1"):
                continue
            kind, name, pin = new.driver[net]
            if name not in new_registers and class_key(new.simulate(net))[0] in old_source:
                continue
            if kind != 'inst':
                raise SystemExit(f'{net}: a port without a match in the old netlist')
            master, pins = new.instances[name]
            if new.is_boundary(master) and name not in new_registers:
                raise SystemExit(f'{net}: a register output without a match in the old netlist')
            cell = name if name in new_registers else f'{args.prefix}_{name.strip("_")}'
            for output_pin, output_nets in pins.items():
                if output_pin in functions[master]:
                    added[output_nets[0]] = re.sub(r'\W+', '_', f'{cell}_{output_pin}').strip('_')
            found.append(name)
            for input_pin, input_nets in pins.items():
                if input_pin not in functions[master] and not (name in new_registers and input_pin == 'CLK'):
                    stack.append(input_nets[0])
        order.extend(found)
        return found

    # registers named by --rebuild take the new netlist's gates for their inputs, down to gates of the same
    # structure in the old one, so that a proof finds every gate's counterpart; arithmetic rebuilt in another
    # form is more than the equivalence check decides
    def rebuilt(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.rebuild)

    old_shape = {}
    for net, driver in ranked:
        old_shape.setdefault(old.structure(net), driver)

    def structural_cone(nets):
        found = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in added or net in held or net in ("1'b0", "1'b1"):
                continue
            kind, name, pin = new.driver[net]
            if name not in new_registers and new.structure(net) in old_shape:
                old_kind, old_name, old_pin = old_shape[new.structure(net)]
                held[net] = f'port:{old_name}' if old_kind == 'port' else f'pin:{old_name}/{old_pin}'
                continue
            master, pins = new.instances[name]
            if kind != 'inst' or (new.is_boundary(master) and name not in new_registers):
                raise SystemExit(f'{net}: a port or register output without a match in the old netlist')
            cell = name if name in new_registers else f'{args.prefix}_{name.strip("_")}'
            for output_pin, output_nets in pins.items():
                if output_pin in functions[master]:
                    added[output_nets[0]] = re.sub(r'\W+', '_', f'{cell}_{output_pin}').strip('_')
            found.append(name)
            for input_pin, input_nets in pins.items():
                if input_pin not in functions[master] and not (name in new_registers and input_pin == 'CLK'):
                    stack.append(input_nets[0])
        order.extend(found)

    rebuilt_endpoints = []
    for name in sorted(new_boundary - set(new_registers)):
        if not rebuilt(name):
            continue
        master, pins = new.instances[name]
        old_pins = old.instances[name][1]
        for pin, nets in pins.items():
            if pin in functions[master] or pin == 'CLK' or pin not in old_pins:
                continue
            if new.structure(nets[0]) != old.structure(old_pins[pin][0]):
                structural_cone([nets[0]])
                rebuilt_endpoints.append((f'{name}/{pin}', nets[0]))
    if args.rebuild and not rebuilt_endpoints:
        raise SystemExit(f'eco cones: no register input of {args.rebuild} differs in structure')

    # added registers with their inputs' cones
    for name in new_registers:
        master, pins = new.instances[name]
        outputs = [nets[0] for pin, nets in pins.items() if pin in functions[master]]
        if rebuilt(name):
            structural_cone(outputs)
        else:
            cone(outputs)

    # one old net whose driver is replaced by one new net, where that gives every changed endpoint its new
    # function and leaves the others alone; else each changed endpoint takes its whole new cone
    targets = [(endpoint, net) for endpoint, net, _ in endpoints
               if (endpoint, net) in changed and endpoint.split('/')[0] not in new_registers]
    connects = []
    if targets:
        rectified = rectify(old, new, targets, endpoints, old_source, new_registers, functions)
        if rectified:
            point, group = rectified
            cone([point])
            primary = {}
            for old_point, inverted in group:
                kind, name, pin = old.driver[old_point]
                target = f'pin:{name}/{pin}'
                lines.append(f'release {target}')
                if inverted in primary:
                    lines.append(f'merge {target} {primary[inverted]}')
                    continue
                primary[inverted] = target
                if inverted:
                    inverter = f'{args.prefix}_inverter_{len(inverters)}'
                    inverters[target] = inverter
                    lines.append(f'add {inverter} {INVERTER} A={reference(point)} Y={target}')
                else:
                    held[point] = target
                print(f'eco cones: the driver of {old_point} ({name}/{pin}) is replaced by {point} '
                      f'of the new netlist{", inverted" if inverted else ""}')
        else:
            print('eco cones: no single net to replace; each changed endpoint takes its whole new cone')
            cone([net for _, net in targets if new.driver.get(net, ('port',))[0] == 'inst'])
            connects = targets

    def sibling_clock(name, net):
        """an added register takes the clock net of the old register nearest by name on the same clock"""
        pattern = new.simulate(net)
        siblings = [other for other in old_boundary if old.instances[other][0].startswith(('DFF', 'SDF'))
                    and numpy.array_equal(old.simulate(old.instances[other][1]['CLK'][0]), pattern)]
        if not siblings:
            raise SystemExit(f'{name}: no register of the old netlist on the same clock')
        return 'like:' + max(siblings, key=lambda other: (len(os.path.commonprefix([name, other])), other)) + '/CLK'

    for name in order:
        master, pins = new.instances[name]
        cell = name if name in new_registers else f'{args.prefix}_{name.strip("_")}'
        connections = []
        for pin in sorted(pins):
            net = pins[pin][0]
            if pin in functions[master]:
                connections.append(f'{pin}=open' if net.endswith(f'/{pin}') else f'{pin}={reference(net)}')
            elif name in new_registers and pin == 'CLK':
                connections.append(f'{pin}={sibling_clock(name, net)}')
            else:
                connections.append(f'{pin}={reference(net)}')
        lines.append(f'add {cell} {master} {" ".join(connections)}')
    for endpoint, net in connects + rebuilt_endpoints:
        lines.append(f'connect {endpoint} {reference(net)}')

    cells = len(order) + len(inverters)
    if rebuilt_endpoints:
        print(f'eco cones: {len(rebuilt_endpoints)} register inputs rebuilt in the new structure')
    with open(args.out, 'w') as handle:
        handle.write(f'# generated by scripts/eco_cones.py from {args.old} and {args.new}\n')
        handle.write('\n'.join(lines) + '\n')
        handle.write(f'summary endpoints {len(changed)} cells {cells} registers {len(new_registers)} '
                     f'inverters {len(inverters)}\n')
    print(f'eco cones: {len(changed)} endpoints changed, {cells} cells added '
          f'({len(new_registers)} registers, {len(inverters)} inverters)')
    for endpoint, _ in changed:
        print(f'eco cones: changed {endpoint}')
    if not changed:
        raise SystemExit('eco cones: the netlists do not differ at any register, macro or port')
    if args.patched:
        write_patched(old, lines, functions, args.patched)
        print(f'eco cones: {args.old} with the change written to {args.patched}')


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else f'\\{name} '


def write_patched(old, lines, functions, path):
    """the old netlist with the change list applied and the cells that then drive nothing removed"""
    instances = {name: (master, {pin: list(nets) for pin, nets in pins.items()})
                 for name, (master, pins) in old.instances.items()}
    raw_net = dict(old.raw_net)
    raw_name = dict(old.raw_name)
    held = {}
    new_nets = []

    def net_at(reference):
        kind, target = reference.split(':', 1)
        if kind == 'port':
            return target
        if kind == 'like':
            target = target
        name, pin = target.rsplit('/', 1)
        if name not in instances or pin not in instances[name][1]:
            raise SystemExit(f'patched netlist: no pin {target}')
        net = instances[name][1][pin][0]
        if net == f'{name}/{pin}':
            net = re.sub(r'\W+', '_', f'eco_{name}_{pin}').strip('_')
            instances[name][1][pin] = [net]
            raw_net[net] = net
            new_nets.append(net)
        return net

    for line in lines:
        for word in line.split()[1:]:
            reference = word.split('=')[-1]
            if reference.split(':')[0] in ('pin', 'port', 'like') and reference not in held:
                held[reference] = net_at(reference)

    def resolve(reference):
        if reference.startswith('new:'):
            net = reference[4:]
            if net not in raw_net:
                raw_net[net] = net
                new_nets.append(net)
            return net
        if reference.startswith('const:'):
            raise SystemExit('patched netlist: constants are not handled')
        return held[reference]

    left = []
    for line in lines:
        words = line.split()
        if words[0] == 'release':
            name, pin = words[1][4:].rsplit('/', 1)
            instances[name][1].pop(pin)
        elif words[0] == 'add':
            name, master = words[1], words[2]
            pins = {}
            for connection in words[3:]:
                pin, reference = connection.split('=', 1)
                if reference != 'open':
                    pins[pin] = [resolve(reference)]
            instances[name] = (master, pins)
            raw_name[name] = escaped(name)
        elif words[0] == 'connect':
            name, pin = words[1].rsplit('/', 1)
            left.append(instances[name][1][pin][0])
            instances[name][1][pin] = [resolve(words[2])]

    # sweep
    while True:
        loads = defaultdict(int)
        for name, (master, pins) in instances.items():
            for pin, nets in pins.items():
                if pin not in functions[master]:
                    for net in nets:
                        loads[net] += 1
        for port in old.ports['output']:
            loads[port] += 1
        dead = [name for name, (master, pins) in instances.items()
                if not old.is_boundary(master) and all(loads[nets[0]] == 0 for pin, nets in pins.items()
                                                       if pin in functions[master])]
        if not dead:
            break
        for name in dead:
            del instances[name]

    with open(path, 'w') as handle:
        handle.write(old.header.rstrip() + '\n')
        for net in new_nets:
            handle.write(f'  wire {escaped(net)};\n')
        for name, (master, pins) in instances.items():
            connections = []
            for pin, nets in pins.items():
                if nets[0] == f'{name}/{pin}':
                    continue
                bits = [raw_net.get(net, escaped(net)) for net in nets]
                connections.append(f'.{pin}({bits[0]})' if len(bits) == 1 else f'.{pin}({{ {", ".join(bits)} }})')
            handle.write(f'  {master} {raw_name[name]} ({", ".join(connections)});\n')
        handle.write('endmodule\n')


def canonical(function, terms):
    """inputs in a fixed order; pins of one group (A1, A2) are interchangeable, as are all pins of a plain gate"""
    if SYMMETRIC.match(function):
        return tuple(sorted(terms.values()))
    groups = defaultdict(list)
    for pin, term in terms.items():
        groups[pin.rstrip('0123456789')].append(term)
    return tuple((group, tuple(sorted(members))) for group, members in sorted(groups.items()))


def popcount(pattern):
    return int(numpy.unpackbits(pattern.view(numpy.uint8)).sum())


def rectify(old, new, targets, endpoints, old_source, new_registers, functions):
    """a new net and an old net such that the old netlist, with the old net driven by the new one, gives every
    endpoint the new netlist's function; the new nets are tried from the smallest cone up"""
    readers = defaultdict(list)
    for name, (master, pins) in old.instances.items():
        if old.is_boundary(master):
            continue
        for pin, nets in pins.items():
            if pin not in functions[master]:
                readers[nets[0]].append(name)

    # old nets behind the changed endpoints, as candidates
    candidates = []
    seen = set()
    stack = [old_net for endpoint, _, old_net in endpoints if (endpoint, _) in targets]
    stack = [old_net for endpoint, net, old_net in endpoints if (endpoint, net) in targets]
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        kind, name, pin = old.driver[net]
        if kind != 'inst' or old.is_boundary(old.instances[name][0]):
            continue
        candidates.append(net)
        master, pins = old.instances[name]
        stack.extend(nets[0] for input_pin, nets in pins.items() if input_pin not in functions[master])
    if not candidates:
        return None
    matrix = numpy.stack([old.simulate(net) for net in candidates])

    # new nets without an old match, by the size of the cone that builds them
    points = []
    seen = set()
    stack = [net for _, net in targets]
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        kind, name, pin = new.driver[net]
        if kind != 'inst' or (new.is_boundary(new.instances[name][0]) and name not in new_registers):
            continue
        if class_key(new.simulate(net))[0] in old_source:
            continue
        points.append(net)
        master, pins = new.instances[name]
        stack.extend(nets[0] for input_pin, nets in pins.items() if input_pin not in functions[master])

    def cone_size(net):
        found = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in ("1'b0", "1'b1"):
                continue
            kind, name, pin = new.driver[top]
            if name in found or kind != 'inst' or class_key(new.simulate(top))[0] in old_source:
                continue
            found.add(name)
            master, pins = new.instances[name]
            if name not in new_registers:
                stack.extend(nets[0] for input_pin, nets in pins.items() if input_pin not in functions[master])
        return len(found)

    endpoint_loads = defaultdict(list)
    for endpoint, net, old_net in endpoints:
        if old_net:
            endpoint_loads[old_net].append((endpoint, net))
    # a single replacement point lies in the new cone of every changed endpoint
    points = set(points)
    shared = None
    for _, net in targets:
        region = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in region or top not in points:
                continue
            region.add(top)
            kind, name, pin = new.driver[top]
            master, pins = new.instances[name]
            if name not in new_registers:
                stack.extend(nets[0] for input_pin, nets in pins.items() if input_pin not in functions[master])
        shared = region if shared is None else shared & region
    for point in sorted(shared, key=lambda net: (cone_size(net), net))[:40]:
        pattern = new.simulate(point)
        distance = numpy.array([popcount(row) for row in matrix ^ pattern])
        inverse = numpy.array([popcount(row) for row in matrix ^ ~pattern])
        for index in numpy.argsort(numpy.minimum(distance, inverse), kind='stable')[:4]:
            # every old copy of that net, in either polarity, is replaced together
            key = class_key(matrix[index])[0]
            group = []
            for other, row in zip(candidates, matrix):
                if class_key(row)[0] == key:
                    same = bool(numpy.array_equal(row, matrix[index]))
                    group.append((other, same == bool(inverse[index] < distance[index])))
            # copies made by a buffer or an inverter from another copy follow it
            members = {other for other, _ in group}
            group = [(other, inverted) for other, inverted in group if not derived(old, other, members, functions)]
            overrides = {other: ~pattern if inverted else pattern for other, inverted in group}
            if replaced_fits(old, new, overrides, readers, endpoint_loads, targets, functions):
                return point, group
    return None


def derived(old, net, members, functions):
    kind, name, pin = old.driver[net]
    if kind != 'inst':
        return False
    master, pins = old.instances[name]
    inputs = [nets[0] for input_pin, nets in pins.items() if input_pin not in functions[master]]
    return len(inputs) == 1 and inputs[0] in members


def replaced_fits(old, new, overrides, readers, endpoint_loads, targets, functions):
    """the old netlist simulated with the overridden nets driven by their patterns: every endpoint behind them
    must equal the new one, and every changed endpoint must be behind them"""
    values = dict(overrides)
    dirty = set()
    stack = list(overrides)
    while stack:
        net = stack.pop()
        for name in readers.get(net, []):
            if name in dirty:
                continue
            dirty.add(name)
            master, pins = old.instances[name]
            stack.extend(nets[0] for pin, nets in pins.items() if pin in functions[master])

    def value(net):
        if net in values:
            return values[net]
        kind, name, pin = old.driver.get(net, ('port', None, None))
        if name not in dirty:
            return old.simulate(net)
        master, pins = old.instances[name]
        terms = {input_pin: value(nets[0]) for input_pin, nets in pins.items() if input_pin not in functions[master]}
        for output_pin, nets in pins.items():
            if output_pin in functions[master]:
                values.setdefault(nets[0], numpy.asarray(eval(compiled(functions[master][output_pin]), {}, terms),
                                                         dtype=numpy.uint64))
        return values[net]

    behind = set()
    for name in dirty:
        master, pins = old.instances[name]
        for pin, nets in pins.items():
            if pin in functions[master]:
                behind.add(nets[0])
    behind.update(overrides)
    reached = set()
    for net in behind:
        for endpoint, new_net in endpoint_loads.get(net, []):
            if not numpy.array_equal(value(net), new.simulate(new_net)):
                return False
            reached.add(endpoint)
    return all(endpoint in reached for endpoint, _ in targets)

if __name__ == '__main__':
    main()
