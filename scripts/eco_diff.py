#!/usr/bin/env python3
"""Find the registers whose next-state logic differs between two netlists.

usage: eco_diff.py OLD.v NEW.v OUT.tsv LIBERTY... LEF...

Both netlists come from synthesis of the same design, so registers and
macros keep their instance names while gates and nets are numbered afresh,
and synthesis may restructure logic that did not change. An endpoint (a
register's data pin, a clock gate's enable, a macro's input pin, an output
port) has changed if a new register feeds its cone, or if its values differ
when both netlists are simulated on the same 65,536 random values of the
sources (register and macro outputs, input ports), bit-parallel from the
Liberty functions. Each changed endpoint is written to OUT.tsv with the
gates of its cone in the new netlist, for the layout change to copy.
Endpoints that agree are not proved equal here: the sign-off's equivalence
check proves the changed layout against NEW.v.
"""

import gzip
import random
import re
import sys

INSTANCE = re.compile(r'^(\S+) (\\\S+|\S+) ?\((.*)\)$')
CONNECTION = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);$')


def read_lefs(paths):
    directions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                cell = words[1]
                directions[cell] = {}
            elif words[0] == 'PIN' and cell:
                pin = words[1]
            elif words[0] == 'DIRECTION' and cell and pin:
                directions[cell][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == cell:
                cell = None
    return directions


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as lines:
            for line in lines:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    # liberty: ! not, * or juxtaposition and, + or |, ^ xor
    if text.strip() in ('0', '1'):
        return compile('-' + text.strip(), text, 'eval')
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').strip()
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return compile(expression, text, 'eval')


def read_netlist(path):
    ports = {}
    instances = {}
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for statement in text.split(';'):
        statement = ' '.join(statement.split())
        match = PORT.match(statement + ';')
        if match:
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(low), int(high) + step, step):
                    ports[f'{name}[{index}]'] = direction
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'assign', 'endmodule'):
            continue
        name = match.group(2).lstrip('\\')
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            if net.startswith('{'):
                # a macro's bus, most significant bit first
                nets = [word.strip() for word in net.strip('{} ').split(',')]
                for index, bit in enumerate(reversed(nets)):
                    pins[f'{pin}[{index}]'] = bit
            else:
                pins[pin] = net
        instances[name] = (match.group(1), pins)
    return ports, instances


def is_sequential(cell):
    return cell.startswith(('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'fake'))


class Netlist:
    def __init__(self, path, directions, functions):
        self.functions = functions
        self.values = {}
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if directions[cell].get(pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
        self.directions = directions

    def endpoints(self):
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not is_sequential(cell):
                continue
            for pin, net in pins.items():
                if self.directions[cell].get(pin) == 'INPUT' and pin not in ('CLK', 'clk'):
                    points[f'{name}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[port] = port
        return points

    def value(self, net, sources, mask):
        # sources: name -> random word, shared by both netlists
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.values[top] = 0
            elif top in ("1'b1", "1'h1"):
                self.values[top] = mask
            source = self.driver.get(top)
            if top in self.values:
                pass
            elif source is None:
                self.values[top] = sources(top)
            else:
                name, pin = source
                cell, pins = self.instances[name]
                if is_sequential(cell):
                    self.values[top] = sources(f'{name}/{pin}')
                else:
                    inputs = {p: n for p, n in pins.items() if self.directions[cell].get(p) == 'INPUT'}
                    missing = [n for n in inputs.values() if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    code = self.functions[cell][pin]
                    v = {p: self.values[n] for p, n in inputs.items()}
                    self.values[top] = eval(code, {}, {'v': v}) & mask
            stack.pop()
        return self.values[net]

    def cone_inputs(self, net):
        nets = set()
        for gate in self.cone(net):
            cell, pins = self.instances[gate]
            nets.update(n for p, n in pins.items() if self.directions[cell].get(p) == 'INPUT')
        return nets | {net}

    def cone(self, net):
        gates = []
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            source = self.driver.get(top)
            if source is None:
                continue
            name, _ = source
            cell, pins = self.instances[name]
            if is_sequential(cell) or name in seen:
                continue
            seen.add(name)
            gates.append(name)
            stack.extend(n for p, n in pins.items() if self.directions[cell].get(p) == 'INPUT')
        return gates


def main():
    old_path, new_path, out_path = sys.argv[1:4]
    views = sys.argv[4:]
    directions = read_lefs([path for path in views if path.endswith('.lef')])
    texts = read_liberty([path for path in views if '.lib' in path])
    functions = {cell: {pin: compile_function(text) for pin, text in pins.items()}
                 for cell, pins in texts.items()}
    old = Netlist(old_path, directions, functions)
    new = Netlist(new_path, directions, functions)
    old_points = old.endpoints()
    new_points = new.endpoints()

    width = 1 << 16
    mask = (1 << width) - 1
    generator = random.Random(1)
    words = {}

    def sources(name):
        if name not in words:
            words[name] = generator.getrandbits(width)
        return words[name]

    # an endpoint that a new register feeds has changed, however rarely the
    # random values show it
    new_registers = sorted(name for name, (cell, _) in new.instances.items()
                           if is_sequential(cell) and name not in old.instances)
    changed = []
    for point, net in sorted(new_points.items()):
        fed = any(new.driver.get(source, ('',))[0] in new_registers for source in new.cone_inputs(net))
        if not fed and point in old_points and old.value(old_points[point], sources, mask) == new.value(net, sources, mask):
            continue
        changed.append(point)
    removed = sorted(set(old_points) - set(new_points))

    if removed:
        sys.exit(f'endpoints of the old netlist are missing from the new one: {removed[:5]}')
    ports = [point for point in changed if '/' not in point]
    if ports:
        sys.exit(f'output ports changed, which the layout change does not take: {ports[:5]}')

    # the cones' gates, the nets that they use and where those come from
    gates = []
    for point in changed:
        for gate in new.cone(new_points[point]):
            if gate not in gates:
                gates.append(gate)
    used = {new_points[point] for point in changed}
    for gate in gates:
        used.update(new.instances[gate][1].values())
    for register in new_registers:
        used.update(net for pin, net in new.instances[register][1].items() if pin != 'CLK')
    inside = {net for gate in gates for pin, net in new.instances[gate][1].items()
              if directions[new.instances[gate][0]].get(pin) == 'OUTPUT'}

    with open(out_path, 'w') as out:
        for register in new_registers:
            cell, pins = new.instances[register]
            clock = new.driver.get(pins['CLK'])
            if clock is None:
                clock = (pins['CLK'], 'port')
            out.write(f'register\t{register}\t{cell}\t{clock[0]}\t{clock[1]}\n')
            for pin, net in sorted(pins.items()):
                if pin != 'CLK':
                    out.write(f'register_pin\t{register}\t{pin}\t{net}\n')
        for net in sorted(used - inside):
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                out.write(f'source\t{net}\tconstant\t{net[-1]}\t\n')
            elif net in new.driver:
                name, pin = new.driver[net]
                kind = 'new_register' if name in new_registers else 'instance'
                out.write(f'source\t{net}\t{kind}\t{name}\t{pin}\n')
            elif net in new.ports:
                out.write(f'source\t{net}\tport\t{net}\t\n')
            else:
                sys.exit(f'net {net} has no driver')
        for gate in gates:
            cell, pins = new.instances[gate]
            connections = ' '.join(f'{pin}={net}' for pin, net in sorted(pins.items()))
            out.write(f'gate\t{gate}\t{cell}\t{connections}\n')
        for point in changed:
            instance, pin = point.rsplit('/', 1)
            kind = 'new' if instance in new_registers else 'changed'
            out.write(f'endpoint\t{instance}\t{pin}\t{new_points[point]}\t{kind}\n')

    print(f'{len(new_registers)} new registers, {len(changed)} changed endpoints, '
          f'{len(gates)} gates in their cones, {len(used - inside)} nets into the cones')
    for point in changed:
        print(f'  {point}: {len(new.cone(new_points[point]))} gates in the new cone, '
              f'{len(old.cone(old_points[point])) if point in old_points else 0} in the old')


if __name__ == '__main__':
    main()
