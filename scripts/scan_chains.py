#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")
SCAN_FLOP = re.compile(r"^SDF")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.ended = False
        self.parse(path)

    def parse(self, path):
        statement = []
        start = None
        with open(path) as source:
            for number, line in enumerate(source, 1):
                tokens = TOKEN.findall(line)
                if not tokens:
                    continue
                if start is None:
                    start = number
                for token in tokens:
                    statement.append(token)
                    if token == ";":
                        self.statement(statement, start)
                        statement = []
                        start = None
                if statement == ["endmodule"]:
                    self.ended = True
                    statement = []
                    start = None
        if statement:
            raise NetlistError(f"line {start}: statement without an end: {' '.join(statement[:8])}")
        if not self.ports or not self.ended:
            raise NetlistError("no complete module")

    def statement(self, tokens, line):
        head = tokens[0]
        if head == "module":
            if self.ended or self.ports:
                raise NetlistError(f"line {line}: a second module; the check reads one flat module")
            self.top = tokens[1]
            return
        if head in ("input", "output", "wire"):
            width, names = self.declaration(tokens[1:], line)
            if head != "wire":
                for name in names:
                    self.ports[name] = (head, width)
            return
        if head == "assign":
            if len(tokens) != 5 or tokens[2] != "=" or tokens[4] != ";":
                raise NetlistError(f"line {line}: unparsed assignment: {' '.join(tokens)}")
            self.aliases[tokens[1]] = tokens[3]
            return
        self.instance(tokens, line)

    def declaration(self, tokens, line):
        width = 1
        if tokens[0] == "[":
            if len(tokens) < 6 or tokens[2] != ":" or tokens[4] != "]":
                raise NetlistError(f"line {line}: unparsed range: {' '.join(tokens)}")
            width = abs(int(tokens[1]) - int(tokens[3])) + 1
            tokens = tokens[5:]
        names = [token for token in tokens[:-1] if token != ","]
        if tokens[-1] != ";" or not names or any(not re.match(r"\\|[A-Za-z_]", name) for name in names):
            raise NetlistError(f"line {line}: unparsed declaration: {' '.join(tokens)}")
        return width, names

    def instance(self, tokens, line):
        if len(tokens) < 5 or tokens[2] != "(" or tokens[-2] != ")" or tokens[-1] != ";":
            raise NetlistError(f"line {line}: unparsed statement: {' '.join(tokens[:8])}")
        master, name = tokens[0], tokens[1]
        pins = {}
        body = tokens[3:-2]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"line {line}: unparsed connection in {name}: {' '.join(body[position:position + 6])}")
            pin = body[position + 1]
            close = body.index(")", position + 3)
            nets = self.net_list(body[position + 3:close], line, name)
            position = close + 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        if name in self.instances:
            raise NetlistError(f"line {line}: instance {name} defined twice")
        self.instances[name] = (master, pins)

    def net_list(self, tokens, line, name):
        if tokens and tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"line {line}: unparsed concatenation in {name}")
            tokens = tokens[1:-1]
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == ",":
                position += 1
                continue
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                nets.append(f"{token}[{tokens[position + 2]}]")
                position += 4
            elif re.match(r"\\|[A-Za-z_]|\d+'", token):
                nets.append(token)
                position += 1
            else:
                raise NetlistError(f"line {line}: unparsed net in {name}: {' '.join(tokens[position:position + 4])}")
        return nets

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if self.is_output(master, pin):
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers, {self.drivers[net][0]} and {name}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


class Trace:
    def __init__(self, netlist, chains):
        self.netlist = netlist
        self.chains = chains
        self.failures = []
        self.owner = {}
        self.results = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def ends(self, net, inverters, buffers, visited):
        # scan inputs and scan_out ports that a net reaches through buffers and inverters
        found = []
        if net in visited:
            return found
        visited.add(net)
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            found.append(("port", int(match.group(1)), inverters, buffers))
        for name, pin in self.netlist.loads.get(net, []):
            master, pins = self.netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverters, buffers))
            elif pin == "A" and pins.get("Y") is not None:
                if INVERTER.match(master):
                    found.extend(self.ends(pins["Y"], inverters + 1, buffers, visited))
                elif BUFFER.match(master):
                    found.extend(self.ends(pins["Y"], inverters, buffers + 1, visited))
        return found

    def clock_source(self, flop):
        # the clock gate or port that clocks a flop, and the inversions on the way
        net = self.netlist.instances[flop][1].get("CLK")
        inversions = 0
        for _ in range(100):
            if net is None:
                return "unconnected", inversions
            if net in self.netlist.ports:
                return net, inversions
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return "undriven", inversions
            master, pins = self.netlist.instances[driver[0]]
            if CLOCK_GATE.match(master):
                return driver[0], inversions
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return f"{driver[0]} ({master})", inversions
            inversions += bool(INVERTER.match(master))
            net = pins.get("A")
        return "a loop", inversions

    def run(self):
        ports = self.netlist.ports
        for port in ("scan_in", "scan_out"):
            if port not in ports:
                self.fail(f"netlist has no port {port}")
            elif ports[port][1] != self.chains:
                self.fail(f"port {port} is {ports[port][1]} bits wide, expected {self.chains} chains")
        if self.failures:
            return

        reached_ports = set()
        for chain in range(self.chains):
            flops = []
            inverters = 0
            buffers = 0
            net = f"scan_in[{chain}]"
            if net not in self.netlist.loads:
                self.fail(f"chain {chain}: scan_in[{chain}] drives nothing")
                continue
            while True:
                found = self.ends(net, 0, 0, set())
                where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
                if not found:
                    self.fail(f"chain {chain}: trace {where} ends on net {net}, not at a scan_out port")
                    break
                if len(found) > 1:
                    targets = ", ".join(f"{kind} {target}" for kind, target, *_ in found)
                    self.fail(f"chain {chain}: trace forks {where} into {targets}")
                    break
                kind, target, inverted, buffered = found[0]
                inverters += inverted
                buffers += buffered
                if kind == "port":
                    reached_ports.add(target)
                    if target != chain:
                        self.fail(f"chain {chain}: trace ends at scan_out[{target}], not scan_out[{chain}]")
                    elif not flops:
                        self.fail(f"chain {chain}: scan_in reaches scan_out through no flop")
                    else:
                        self.finish(chain, flops, inverters, buffers)
                    break
                if target in self.owner:
                    self.fail(f"chain {chain}: flop {target} reached twice, first by chain {self.owner[target]}")
                    break
                self.owner[target] = chain
                flops.append(target)
                net = self.netlist.instances[target][1].get("QN")
                if net is None:
                    self.fail(f"chain {chain}: flop {target} has no QN connection")
                    break

        for chain in sorted(set(range(self.chains)) - reached_ports):
            if not any(text.startswith(f"chain {chain}:") for text in self.failures):
                self.fail(f"chain {chain}: scan_out[{chain}] is reached by no chain")

        storage = [name for name, (master, _) in self.netlist.instances.items() if STORAGE.match(master)]
        missing = [name for name in storage if name not in self.owner]
        if missing:
            self.fail(f"{len(missing)} of {len(storage)} flops on no chain, first {missing[0]}")
        self.storage = len(storage)

    def finish(self, chain, flops, inverters, buffers):
        gated = 0
        inverted_clocks = 0
        for flop in flops:
            source, clock_inversions = self.clock_source(flop)
            if source == "clk":
                pass
            elif CLOCK_GATE.match(self.netlist.instances.get(source, ("",))[0]):
                gated += 1
            else:
                self.fail(f"chain {chain}: flop {flop} is clocked from {source}, not from clk")
            inverted_clocks += clock_inversions % 2
        self.results.append((chain, flops, len(flops) + inverters, buffers, gated, inverted_clocks))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--order", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        netlist.connect()
    except (NetlistError, OSError) as error:
        print(f"FAIL netlist: {error}")
        sys.exit(1)

    trace = Trace(netlist, args.chains)
    trace.run()

    for chain, flops, inversions, buffers, gated, inverted_clocks in trace.results:
        polarity = "inverted" if inversions % 2 else "true"
        line = (f"chain {chain}: {len(flops)} flops, {inversions} inversions ({polarity}), {buffers} buffers, "
                f"{gated} flops behind clock gates, first {flops[0]}, last {flops[-1]}")
        if inverted_clocks:
            line += f", {inverted_clocks} on an inverted clock"
        print(line)

    if trace.failures:
        print(f"scan trace: {len(trace.failures)} failures")
        sys.exit(1)

    results = sorted(trace.results)
    with open(args.header, "w") as header:
        header.write(f"localparam int CHAINS = {args.chains};\n")
        header.write(f"localparam int LONGEST = {max(len(flops) for _, flops, *_ in results)};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(flops)) for _, flops, *_ in results) + "};\n")
        header.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(inversions % 2) for _, _, inversions, *_ in results) + "};\n")
    with open(args.order, "w") as order:
        for chain, flops, *_ in results:
            for position, flop in enumerate(flops):
                order.write(f"{chain} {position} {flop}\n")
    print(f"scan trace: {trace.chains} chains, {trace.storage} flops, each on one chain")


if __name__ == "__main__":
    main()
