#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, traced for the shift simulation.

Usage: scan_chains.py NETLIST OUT_DIR
"""

import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^scan_lockup_")
LOW_LATCH = re.compile(r"^DLL")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append(match.group(kind))
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def net(self):
        """One bit of a net, or None for a constant, a part-select or a concatenation."""
        token = self.take()
        if token == "{":
            depth = 1
            while depth:
                inner = self.take()
                depth += {"{": 1, "}": -1}.get(inner, 0)
            return None
        if "'" in token or token.isdigit():
            return None
        if self.peek() == "[":
            self.take("[")
            first = self.take()
            if self.peek() == ":":
                self.take(":")
                self.take()
                self.take("]")
                return None
            self.take("]")
            return f"{token}[{first}]"
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass


def parse(text):
    parser = Parser(tokenize(text))
    ports = {}
    instances = []
    aliases = []
    modules = 0
    while parser.peek() is not None:
        keyword = parser.take()
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            parser.skip_statement()
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout"):
            width = None
            low = 0
            if parser.peek() == "[":
                parser.take("[")
                high = int(parser.take())
                parser.take(":")
                low = int(parser.take())
                parser.take("]")
                width = high - low + 1
            while True:
                name = parser.take()
                ports[name] = (keyword, width, low)
                if parser.take() == ";":
                    break
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            parser.skip_statement()
        elif keyword == "assign":
            left = parser.net()
            parser.take("=")
            right = parser.net()
            parser.take(";")
            if left is not None and right is not None:
                aliases.append((left, right))
        else:
            master = keyword
            name = parser.take()
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                if parser.peek() == ")":
                    net = None
                else:
                    net = parser.net()
                parser.take(")")
                pins[pin] = net
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            instances.append((master, name, pins))
    if modules != 1:
        raise NetlistError("no module found")
    return ports, instances, aliases


def port_bits(ports, name):
    if name not in ports:
        raise NetlistError(f"the netlist has no port {name}")
    _, width, low = ports[name]
    if width is None:
        return [name]
    return [f"{name}[{low + bit}]" for bit in range(width)]


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    netlist, out_dir = sys.argv[1], sys.argv[2]

    try:
        with open(netlist) as handle:
            ports, instances, aliases = parse(handle.read())
        scan_in = port_bits(ports, "scan_in")
        scan_out = port_bits(ports, "scan_out")
    except (OSError, NetlistError, ValueError) as error:
        print(f"scan chains: cannot read {netlist}: {error}", file=sys.stderr)
        return 2

    # one name per group of nets joined by assign
    parent = {}

    def root(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    loads = defaultdict(list)
    for index, (master, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            if net is not None:
                loads[root(net)].append((index, pin))
    out_port = {root(bit): position for position, bit in enumerate(scan_out)}

    # Every load that a net reaches through buffers and inverters that is a scan
    # input, the D of a lockup latch or a scan_out port, with the number of
    # inversions on the way.
    def scan_sinks(net):
        sinks = []
        seen = set()
        pending = [(root(net), 0)]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_port:
                sinks.append(("port", out_port[current], inversions))
            for index, pin in loads[current]:
                master, _, pins = instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    sinks.append(("flop", index, inversions))
                elif LOCKUP.match(instances[index][1]) and pin == "D":
                    sinks.append(("latch", index, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = pins.get("Y")
                    if output is not None:
                        step = 1 if INVERTER.match(master) else 0
                        pending.append((root(output), inversions + step))
        return sinks

    problems = []
    chained = set()
    chains = []
    latched = set()
    for position, port in enumerate(scan_in):
        length = 0
        latches = 0
        inversions = 0
        net = port
        last = port
        while True:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                kind = "is cut" if not sinks else f"forks into {len(sinks)} scan loads"
                problems.append(f"chain {position} {kind} after {last} ({length} flops)")
                break
            kind, target, path_inversions = sinks[0]
            inversions += path_inversions
            if kind == "port":
                if target != position:
                    problems.append(f"chain {position} ends at scan_out[{target}] ({length} flops)")
                chains.append((position, length, inversions % 2, latches))
                break
            if target in chained or target in latched:
                problems.append(f"chain {position} reaches {instances[target][1]} a second time")
                break
            if kind == "latch":
                master, last, pins = instances[target]
                if not LOW_LATCH.match(master):
                    problems.append(f"chain {position}: {last} is a {master}, not a latch transparent while low")
                latched.add(target)
                latches += 1
                net = pins.get("Q")
                if net is None:
                    problems.append(f"chain {position}: {last} ({master}) has no Q connection")
                    break
                continue
            chained.add(target)
            length += 1
            inversions += 1
            master, last, pins = instances[target]
            net = pins.get("QN")
            if net is None:
                problems.append(f"chain {position}: {last} ({master}) has no QN connection")
                break

    scan_flops = sum(1 for master, _, _ in instances if SCAN_FLOP.match(master))
    if len(chained) != scan_flops:
        problems.append(f"{scan_flops - len(chained)} of {scan_flops} scan flops are on no chain")

    lockups = sum(1 for _, name, _ in instances if LOCKUP.match(name))
    if len(latched) != lockups:
        problems.append(f"{lockups - len(latched)} of {lockups} lockup latches are on no chain")

    for position, length, inverting, latches in chains:
        print(f"chain {position}: {length} flops, {latches} lockup latches, "
              f"scan_out {'inverted' if inverting else 'true'}")
    print(f"{len(chained)} of {scan_flops} scan flops and {len(latched)} lockup latches on {len(chains)} chains")
    for problem in problems:
        print(f"scan chains: {problem}", file=sys.stderr)
    if problems or not chains:
        return 1

    # the bench's plusargs
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "chains.f"), "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for position, length, inverting, latches in chains:
            handle.write(f"+length{position}={length} +invert{position}={inverting} +latches{position}={latches}\n")

    # Taps and fillers have no pins and no Liberty function.
    pinless = sorted({master for master, _, pins in instances if not pins})
    with open(os.path.join(out_dir, "physical_cells.v"), "w") as handle:
        for master in pinless:
            handle.write(f"module {master};\nendmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
