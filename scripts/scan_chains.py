#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_LIMIT = 1000

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDFH")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")
SPARE_TIE = re.compile(r"^spare_\d+_tie_lo$")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL|SDFL)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        yield match.lastgroup, value


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_range(parser):
    parser.take("[")
    msb = int(parser.take())
    parser.take(":")
    lsb = int(parser.take())
    parser.take("]")
    return msb, lsb


def parse_expression(parser, module):
    value = parser.peek()
    if value == "{":
        parser.take("{")
        bits = []
        while True:
            bits += parse_expression(parser, module)
            if parser.take() == "}":
                return bits
    if value == ")":
        return []
    name = parser.take()
    if re.match(r"\d", name):
        return [name]
    if parser.peek() == "[":
        parser.take("[")
        first = int(parser.take())
        if parser.peek() == ":":
            parser.take(":")
            second = int(parser.take())
            parser.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{i}]" for i in range(first, second + step, step)]
        parser.take("]")
        return [f"{name}[{first}]"]
    return module.bits(name)


def parse_netlist(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        parser.skip_to(";")
        while parser.peek() != "endmodule":
            word = parser.take()
            if word in ("input", "output", "inout", "wire"):
                width = parse_range(parser) if parser.peek() == "[" else None
                while True:
                    name = parser.take()
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if parser.take() == ";":
                        break
            elif word == "assign":
                left = parse_expression(parser, module)
                parser.take("=")
                right = parse_expression(parser, module)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                master = word
                name = parser.take()
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = parse_expression(parser, module)
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((master, name, pins))
        parser.take("endmodule")
        modules[module.name] = module
    return modules


class Level:
    """Connectivity of one netlist module, with assigns folded into one net per bit."""

    def __init__(self, module, partitions):
        self.partitions = partitions
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    index = len(bits) - 1 - position
                    self.loads.setdefault(self.find(bit), []).append((master, name, pin, index, pins))
        self.port_bits = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                self.port_bits.setdefault(self.find(bit), []).append((port, direction, bit))
        self.scan_enable = self.buffered_copies("scan_en")

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def buffered_copies(self, port):
        """Nets that carry the port's value through buffers and pairs of inverters."""
        parities = {}
        pending = [(self.find(port), 0)]
        while pending:
            net, parity = pending.pop()
            if net in parities:
                continue
            parities[net] = parity
            for master, name, pin, index, pins in self.loads.get(net, []):
                if BUFFER.match(master) and pin == "A":
                    pending.append((self.find(pins["Y"][0]), parity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.find(pins["Y"][0]), parity ^ 1))
        return {net for net, parity in parities.items() if parity == 0}

    def endpoints(self, start, parity):
        """Scan inputs, partition chain inputs and scan output ports reached from a net."""
        found = []
        pending = [(self.find(start), parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, direction, bit in self.port_bits.get(net, []):
                if direction == "output" and port == "scan_out":
                    found.append(("port", bit, parity))
            for master, name, pin, index, pins in self.loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, parity))
                elif master in self.partitions and pin == "scan_in":
                    found.append(("partition", (name, master, index), parity))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.find(pins["Y"][0]), parity))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.find(pins["Y"][0]), parity ^ 1))
                elif AND_GATE.match(master) and pin in ("A", "B"):
                    other = pins["B" if pin == "A" else "A"][0]
                    if self.find(other) in self.scan_enable:
                        pending.append((self.find(pins["Y"][0]), parity))
        return found


def port_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


# Spare flops stand outside the chains with their clocks tied, until a metal fix wires
# one into a leaf and a chain.
def spare_flop(name, pins):
    clock = pins.get("CLK", [None])[0]
    return bool(SPARE_FLOP.match(name) and clock and SPARE_TIE.match(clock))


def trace_level(module, partition_chains):
    level = Level(module, partition_chains)
    instances = {name: (master, pins) for master, name, pins in module.instances}
    scan_flops = [name for master, name, pins in module.instances
                  if SCAN_FLOP.match(master) and not spare_flop(name, pins)]
    problems = []

    for master, name, pins in module.instances:
        if OTHER_STATE.match(master):
            problems.append(f"{name} ({master}) is a state element outside the chains")
        if SCAN_FLOP.match(master) and not spare_flop(name, pins):
            enable = pins.get("SE", [None])[0]
            if enable is None or level.find(enable) not in level.scan_enable:
                problems.append(f"{name}: SE is not driven from scan_en")

    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    inputs = module.bits("scan_in")
    if len(module.bits("scan_out")) != len(inputs):
        raise NetlistError(f"{module.name}: scan_in and scan_out differ in width")

    chains = {}
    on_chain = set()
    for start in sorted(inputs, key=port_index):
        index = port_index(start)
        chain = {"length": 0, "parity": 0, "error": None, "flops": 0, "sources": []}
        net = start
        parity = 0
        while True:
            found = level.endpoints(net, parity)
            if len(found) != 1:
                where = f"flop {chain['flops']} ({last})" if chain["flops"] else start
                chain["error"] = f"{len(found)} successors after {where}" if found else f"cut after {where}"
                break
            kind, target, parity = found[0]
            if kind == "port":
                if port_index(target) != index:
                    chain["error"] = f"comes out at {target}"
                break
            if kind == "flop":
                if target in on_chain:
                    chain["error"] = f"{target} is reached twice"
                    break
                on_chain.add(target)
                last = target
                chain["flops"] += 1
                chain["length"] += 1
                parity ^= 1
                net = instances[target][1]["QN"][0]
                continue
            name, master, pin = target
            inner = partition_chains[master].get(pin)
            if inner is None:
                chain["error"] = f"{name} has no chain {pin}"
                break
            chain["sources"].append((name, master, pin))
            if inner["error"]:
                chain["error"] = f"{name} chain {pin}: {inner['error']}"
                break
            chain["length"] += inner["length"]
            parity ^= inner["parity"]
            outputs = instances[name][1]["scan_out"]
            net = outputs[len(outputs) - 1 - pin]
        chain["parity"] = parity
        if chain["error"] is None and chain["length"] > SCAN_LIMIT:
            chain["error"] = f"{chain['length']} flops, over {SCAN_LIMIT}"
        if chain["error"] is None and chain["length"] == 0:
            chain["error"] = "holds no flop"
        if chain["error"] is None and (len(chain["sources"]) > 1 or chain["sources"] and chain["flops"]):
            chain["error"] = "crosses a level boundary"
        chains[index] = chain

    missing = len(scan_flops) - len(on_chain)
    if missing:
        problems.append(f"{missing} scan flops are on no chain")
    return chains, len(scan_flops), problems


def flow_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+\S+\s+(\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def report_problems(name, problems):
    for problem in problems[:10]:
        print(f"FAIL {name}: {problem}")
    if len(problems) > 10:
        print(f"FAIL {name}: {len(problems) - 10} more problems of this netlist")
    return bool(problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=LOG")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    failed = False
    reports = dict(item.split("=", 1) for item in arguments.report)

    # PARTITIONS
    partition_chains = {}
    for path in arguments.partition:
        for name, module in parse_netlist(path).items():
            chains, flops, problems = trace_level(module, {})
            partition_chains[name] = chains
            failed = report_problems(name, problems) or failed

    # LEVEL
    modules = parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        print(f"FAIL {arguments.top} is not in {arguments.netlist}")
        return 1
    chains, flops, problems = trace_level(modules[arguments.top], partition_chains)
    failed = report_problems(arguments.top, problems) or failed

    # STITCHING REPORTS
    # Each module's own chains are listed by the stitching step's log, counted from scan_in[0].
    reported = {}
    for name in [arguments.top] + sorted(partition_chains):
        path = reports.get(name)
        try:
            reported[name] = flow_report(path) if path else {}
        except OSError as error:
            print(f"FAIL {name}: {error}")
            reported[name] = {}
        if not reported[name]:
            print(f"FAIL {name}: no stitching report lists its chains")
            failed = True

    # TABLE
    print(f"{arguments.top}: {flops} scan flops of its own, {len(chains)} chains")
    print(f"{'chain':>5} {'flops':>6} {'parity':>6} {'report':>6}  source")
    with open(arguments.table, "w") as table:
        for index in sorted(chains):
            chain = chains[index]
            if chain["sources"]:
                name, master, pin = chain["sources"][0]
                source = f"{name} chain {pin}"
                listed = reported[master].get(pin)
            else:
                source = "own"
                listed = reported[arguments.top].get(index)
            if chain["error"] is None and listed != chain["length"]:
                chain["error"] = f"{chain['length']} flops, stitching report {listed}"
            verdict = f"FAIL {chain['error']}" if chain["error"] else "traced"
            print(f"{index:>5} {chain['length']:>6} {chain['parity']:>6} {listed if listed else '-':>6}  {source}  {verdict}")
            table.write(f"{chain['length'] * 2 + chain['parity']:x}\n")
            failed = failed or chain["error"] is not None
    print(f"TRACE {'FAIL' if failed else 'PASS'} {arguments.top} chains {len(chains)}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        print("TRACE FAIL")
        sys.exit(1)
