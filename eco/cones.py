#!/usr/bin/env python3
"""Edits that give the routed release the patched RTL's cones of the changed registers."""

import argparse
import collections
import fnmatch
import hashlib
import re
import sys

INSTANCE = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)')
FLOP = re.compile(r'^(DFF|SDF)')
GATE = re.compile(r'^ICG')
MACRO = re.compile(r'^fakeram')
TIE = re.compile(r'^TIE(HI|LO)')


def read_directions(lefs):
    directions = {}
    macro = None
    pin = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output'):
                self.declare_port(words[0], words[1])
                continue
            if words[0] in ('wire', 'assign'):
                if words[0] == 'assign':
                    raise SystemExit(f'{path}: assign statements are not handled: {statement[:80]}')
                continue
            match = INSTANCE.match(statement + ';')
            if not match:
                raise SystemExit(f'{path}: unparsed statement: {statement[:120]}')
            master, name, pins = match.groups()
            name = name.strip().lstrip('\\')
            connections = {}
            for pin, value in CONNECTION.findall(pins):
                value = value.strip()
                if value.startswith('{'):
                    bits = [bit.strip() for bit in value.strip('{}').split(',')]
                    for index, net in enumerate(bits):
                        connections[f'{pin}[{len(bits) - 1 - index}]'] = net.lstrip('\\')
                elif value:
                    connections[pin] = value.lstrip('\\')
            if master not in directions:
                raise SystemExit(f'{path}: no LEF for {master}')
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f'{path}: {master} has no pin {pin}')
                if direction == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('PORT', port)
            else:
                self.loads[port].append(('PORT', port))

    def declare_port(self, direction, text):
        match = re.match(r'\[(\d+):(\d+)\]\s*(\S+)', text)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f'{name}[{bit}]'] = direction
        else:
            self.ports[text.strip()] = direction


def function_of(master):
    # drive strength and threshold flavour do not change the function
    return re.sub(r'x[0-9p]+_ASAP7_75t_(R|L|SL)$', '', master)


class Cones:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.signature = {}

    def boundary(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 'undriven'
        name, pin = driver
        if name == 'PORT':
            return f'port:{pin}'
        master = self.netlist.instances[name][0]
        if FLOP.match(master) or GATE.match(master) or MACRO.match(master):
            return f'cell:{name}:{pin}'
        if TIE.match(master):
            return f'tie:{function_of(master)}'
        return None

    def of(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            fixed = self.boundary(current)
            if fixed is not None:
                self.signature[current] = fixed
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            inputs = [(p, n) for p, n in sorted(connections.items()) if self.directions[master][p] != 'OUTPUT']
            waiting = [n for _, n in inputs if n not in self.signature]
            if waiting:
                if current in opened:
                    raise SystemExit(f'combinational loop through {current}')
                opened.add(current)
                stack.extend(waiting)
                continue
            text = function_of(master) + ':' + pin + '(' + ','.join(f'{p}={self.signature[n]}' for p, n in inputs) + ')'
            self.signature[current] = hashlib.sha1(text.encode()).hexdigest()[:20]
            stack.pop()
        return self.signature[net]


def endpoints(netlist):
    for name, (master, connections) in netlist.instances.items():
        if FLOP.match(master) or GATE.match(master) or MACRO.match(master):
            for pin, net in connections.items():
                if pin in ('CLK', 'SE', 'SI') and not GATE.match(master):
                    continue
                if pin == 'CLK' and GATE.match(master):
                    continue
                yield (name, pin, net)
    for port, direction in netlist.ports.items():
        if direction == 'output':
            yield ('PORT', port, port)


def tcl_quote(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='synthesized netlist of the release')
    parser.add_argument('--new', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--routed', required=True, help='netlist of the routed release')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--registers', required=True, help='patterns of the registers whose logic the patch changes')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--edits', required=True, help='Tcl file of edits')
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    routed = Netlist(arguments.routed, directions)
    old_cones = Cones(old, directions)
    new_cones = Cones(new, directions)

    old_endpoints = {(name, pin): net for name, pin, net in endpoints(old)}
    new_endpoints = {(name, pin): net for name, pin, net in endpoints(new)}

    # old signatures, to find gates that stand unchanged in the routed design
    old_by_signature = {}
    for net in old.driver:
        signature = old_cones.of(net)
        if net in old.driver and old.driver[net][0] != 'PORT':
            old_by_signature.setdefault(signature, net)

    patterns = [line.split('#')[0].strip() for line in open(arguments.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    matched = collections.Counter()
    changed = []
    added_registers = []
    restructured = 0
    for key, net in sorted(new_endpoints.items()):
        name, pin = key
        listed = [pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern)]
        for pattern in listed:
            matched[pattern] += 1
        if key not in old_endpoints:
            if name != 'PORT' and FLOP.match(new.instances[name][0]) and name not in old.instances:
                if pin == 'D':
                    if not listed:
                        raise SystemExit(f'register {name} is new, but not listed')
                    added_registers.append(name)
                    changed.append(key)
                continue
            raise SystemExit(f'endpoint {name}/{pin} is new and not a new register')
        if listed and pin == 'D':
            changed.append(key)
        elif new_cones.of(net) != old_cones.of(old_endpoints[key]):
            restructured += 1
    unmatched = [pattern for pattern in patterns if matched[pattern] == 0]
    if unmatched:
        raise SystemExit(f'patterns that match no register: {unmatched}')
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    if removed:
        raise SystemExit(f'endpoints removed by the patch are not handled: {removed[:5]}')

    # net of the routed design for a signal of the patched netlist, or None to copy its gate
    def routed_net(signature):
        kind, _, rest = signature.partition(':')
        if kind == 'port':
            port = rest
            loads = routed.loads.get(port, [])
            if len(loads) == 1 and loads[0][0] != 'PORT' and function_of(routed.instances[loads[0][0]][0]) == 'BUF':
                buffer = loads[0][0]
                return routed.instances[buffer][1]['Y']
            return port
        if kind == 'cell':
            name, pin = rest.rsplit(':', 1)
            if name in added_registers:
                return None
            if name not in routed.instances:
                raise SystemExit(f'{name} is not in the routed design')
            return routed.instances[name][1][pin]
        if kind == 'tie':
            return None
        old_net = old_by_signature.get(signature)
        if old_net is None:
            return None
        gate, pin = old.driver[old_net]
        if gate not in routed.instances:
            return None
        routed_master, routed_connections = routed.instances[gate]
        if function_of(routed_master) != function_of(old.instances[gate][0]):
            return None
        return routed_connections.get(pin)

    # walk the patched cones from the changed endpoints
    created = {}
    net_token = {}
    order = []

    def token_of(net):
        if net in net_token:
            return net_token[net]
        signature = new_cones.of(net)
        existing = routed_net(signature)
        if existing is not None:
            net_token[net] = ('routed', existing)
            return net_token[net]
        driver, pin = new.driver[net]
        master, connections = new.instances[driver]
        if FLOP.match(master) and driver in added_registers:
            net_token[net] = ('new', arguments.prefix + 'net_' + str(len(net_token)))
            return net_token[net]
        net_token[net] = ('new', arguments.prefix + 'net_' + str(len(net_token)))
        created[driver] = None
        for input_pin, input_net in sorted(connections.items()):
            if directions[master][input_pin] != 'OUTPUT':
                token_of(input_net)
            elif input_net not in net_token:
                net_token[input_net] = ('new', arguments.prefix + 'net_' + str(len(net_token)))
        order.append(driver)
        return net_token[net]

    sys.setrecursionlimit(100000)
    moves = []
    for name, pin in changed:
        net = new_endpoints[(name, pin)]
        token = token_of(net)
        moves.append((name, pin, token))

    # the added registers' clocks, scan enables and scan inputs come from a neighbour on the same gate
    register_lines = []
    for register in added_registers:
        master, connections = new.instances[register]
        clock = connections['CLK']
        siblings = sorted(name for name, pin in new.loads[clock]
                          if name != register and name in routed.instances and FLOP.match(new.instances[name][0]))
        if not siblings:
            raise SystemExit(f'{register}: no register of the release shares its clock')
        sibling = siblings[0]
        sibling_master, sibling_connections = routed.instances[sibling]
        output = net_token[connections['QN']][1] if connections['QN'] in net_token else arguments.prefix + 'net_q'
        register_lines.append((register, sibling_master, sibling, output))

    with open(arguments.edits, 'w') as out:
        out.write('# generated by eco/cones.py from the release and patched netlists; do not edit\n')
        out.write('set eco_gates {\n')
        for gate in order:
            master, connections = new.instances[gate]
            pins = []
            for pin, net in sorted(connections.items()):
                kind, value = token_of(net) if directions[master][pin] != 'OUTPUT' else net_token[net]
                pins.append(f'{pin} {kind} {tcl_quote(value)}')
            out.write(f'  {{{tcl_quote(arguments.prefix + gate)} {master} {{{" ".join(pins)}}}}}\n')
        out.write('}\n')
        out.write('set eco_registers {\n')
        for register, sibling_master, sibling, output in register_lines:
            out.write(f'  {{{tcl_quote(register)} {sibling_master} {tcl_quote(sibling)} {tcl_quote(output)}}}\n')
        out.write('}\n')
        out.write('set eco_moves {\n')
        for name, pin, (kind, value) in moves:
            out.write(f'  {{{tcl_quote(name)} {pin} {kind} {tcl_quote(value)}}}\n')
        out.write('}\n')

    counts = collections.Counter(function_of(new.instances[gate][0]) for gate in order)
    with open(arguments.report, 'w') as out:
        out.write(f'changed endpoints\t{len(changed)}\n')
        out.write(f'other endpoints restructured by synthesis\t{restructured}\n')
        out.write(f'added registers\t{len(added_registers)}\n')
        out.write(f'gates copied\t{len(order)}\n')
        out.write(f'signals taken from the routed design\t{sum(1 for kind, _ in net_token.values() if kind == "routed")}\n')
        for function, count in sorted(counts.items()):
            out.write(f'gate\t{function}\t{count}\n')
        for name, pin in changed:
            out.write(f'endpoint\t{name}\t{pin}\n')
    print(open(arguments.report).read().split('gate\t')[0].strip())


if __name__ == '__main__':
    main()
