# ==========================================================================
# trace_chains.py
# Scan chain tracer for a flat gate-level netlist
# ==========================================================================

import argparse
import re
import sys

MAX_LENGTH = 1000

SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^(DFF|DHL|DLL|SDF|ICG)")

TOKEN = re.compile(
    r"\\\S+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{}.,;:=]"
    r"|\S",
    re.S,
)


class NetlistError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.read(path)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        tokens = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            line += text.count("\n", position, match.start())
            position = match.start()
            token = match.group(0)
            if token.startswith("/") and token[1:2] in ("/", "*"):
                continue
            tokens.append((token, line))
        self.tokens = tokens
        self.index = 0
        self.parse()

    def peek(self):
        if self.index >= len(self.tokens):
            return None
        return self.tokens[self.index][0]

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        token, line = self.tokens[self.index]
        if expected is not None and token != expected:
            raise NetlistError(f"line {line}: expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def line(self):
        if self.index >= len(self.tokens):
            return "end"
        return str(self.tokens[self.index][1])

    def parse(self):
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"line {self.line()}: '{token}' outside a module")
            if self.name is not None:
                raise NetlistError(f"line {self.line()}: second module, the netlist must be flat")
            self.name = self.take()
            while self.take() != ";":
                pass
            self.parse_body()

    def parse_body(self):
        while True:
            start = self.line()
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.parse_declaration(token)
            elif token == "assign":
                left = self.parse_reference()
                self.take("=")
                right = self.parse_reference()
                self.take(";")
                for a, b in zip(left, right):
                    self.merge(a, b)
            elif re.match(r"^[A-Za-z_\\]", token):
                self.parse_instance(token, start)
            else:
                raise NetlistError(f"line {start}: cannot parse statement at '{token}'")

    def parse_declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                self.vectors[name] = width
            if kind != "wire":
                self.ports[name] = (kind, width)
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"line {self.line()}: bad declaration near '{token}'")

    def parse_reference(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.parse_reference())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"line {self.line()}: bad concatenation near '{token}'")
        if "'" in token:
            width = token.split("'")[0]
            return ["1'b?"] * (int(width) if width else 1)
        if token.startswith("\\"):
            return [token]
        if not re.match(r"^[A-Za-z_]", token):
            raise NetlistError(f"line {self.line()}: bad net reference '{token}'")
        if self.peek() == "[":
            self.take("[")
            bit = int(self.take())
            self.take("]")
            return [f"{token}[{bit}]"]
        if token in self.vectors:
            msb, lsb = self.vectors[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]

    def parse_instance(self, cell, start):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.parse_reference()
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                raise NetlistError(f"line {self.line()}: bad pin list near '{self.peek()}'")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"line {start}: instance {name} given twice")
        self.instances[name] = (cell, pins)

    def merge(self, a, b):
        a = self.root(a)
        b = self.root(b)
        if a != b:
            self.alias[a] = b

    def connect(self):
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.root(bits[0])
                if net == "1'b?":
                    continue
                pins[pin] = [net]
                self.loads.setdefault(net, []).append((name, pin))
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                    self.drivers[net] = (name, pin)

    def net(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def port_bits(self, port):
        kind, width = self.ports[port]
        if width is None:
            return [port]
        msb, lsb = width
        return [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

def scan_sinks(netlist, net, port_nets):
    # Every SI pin and scan_out bit reached through repeaters, with parity
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in port_nets:
            sinks.append(("port", port_nets[current], parity))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.instances[name][0]
            if pin == "SI" and SCAN_FLOP.match(cell):
                sinks.append(("flop", name, parity))
            elif pin == "A" and REPEATER.match(cell):
                output = netlist.net(name, "Y")
                if output is not None:
                    stack.append((output, parity ^ bool(INVERTER.match(cell))))
    return sinks


def source_of(netlist, net, stop):
    # Walk back through repeaters and clock gates to a port in stop
    parity = 0
    for _ in range(64):
        if net in stop:
            return net, parity
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven", parity
        name, pin = driver
        cell = netlist.instances[name][0]
        if REPEATER.match(cell):
            parity ^= bool(INVERTER.match(cell))
            net = netlist.net(name, "A")
        elif CLOCK_GATE.match(cell):
            net = netlist.net(name, "CLK")
        else:
            return cell, parity
        if net is None:
            return "open", parity
    return "too deep", parity


def trace(netlist):
    errors = []
    for port in ("scan_in", "scan_out", "scan_en", "clk", "reg_clk"):
        if port not in netlist.ports:
            raise NetlistError(f"no port {port}")
    inputs = netlist.port_bits("scan_in")
    outputs = netlist.port_bits("scan_out")
    if len(inputs) != len(outputs):
        raise NetlistError(f"{len(inputs)} scan_in bits but {len(outputs)} scan_out bits")
    port_nets = {netlist.root(net): index for index, net in enumerate(outputs)}
    if len(port_nets) != len(outputs):
        errors.append("two scan_out bits share a net")

    flops = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell))
    clocks = {netlist.root("clk"): "clk", netlist.root("reg_clk"): "reg_clk"}
    enable = netlist.root("scan_en")

    # Scan enable of every flop and clock gate
    for name, (cell, _) in sorted(netlist.instances.items()):
        if not (SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell)):
            continue
        net = netlist.net(name, "SE")
        source, parity = source_of(netlist, net, {enable}) if net else ("open", 0)
        if source != enable or parity:
            errors.append(f"SE of {name} comes from {source}{' inverted' if parity else ''}, not scan_en")

    # Chains from scan_in to scan_out
    owner = {}
    chains = []
    for index, start in enumerate(inputs):
        members = []
        inversions = 0
        domains = set()
        net = netlist.root(start)
        failed = None
        while failed is None:
            sinks = scan_sinks(netlist, net, port_nets)
            if not sinks:
                failed = f"ends at net {net} after {len(members)} flops without reaching scan_out[{index}]"
                break
            if len(sinks) > 1:
                listed = ", ".join(f"{kind} {target}" for kind, target, _ in sinks[:4])
                failed = f"forks at net {net} after {len(members)} flops into {listed}"
                break
            kind, target, parity = sinks[0]
            inversions += parity
            if kind == "port":
                if target != index:
                    failed = f"reaches scan_out[{target}] instead of scan_out[{index}]"
                break
            if target in owner:
                where = "itself" if owner[target] == index else f"chain {owner[target]}"
                failed = f"loops back into {where} at {target}"
                break
            owner[target] = index
            members.append(target)
            inversions += 1
            clock = netlist.net(target, "CLK")
            domains.add(source_of(netlist, clock, clocks)[0] if clock else "open")
            net = netlist.net(target, "QN")
            if net is None:
                failed = f"stops at {target}, whose QN is open"
            if len(members) > MAX_LENGTH + 1 or len(members) > len(flops):
                failed = f"runs past {MAX_LENGTH} flops"
        if failed is None and not members:
            failed = "holds no flops"
        if failed is None and len(members) > MAX_LENGTH:
            failed = f"holds {len(members)} flops, more than {MAX_LENGTH}"
        known = sorted(domain for domain in domains if domain in clocks.values())
        if failed is None and len(known) > 1:
            failed = f"mixes the clock domains {' and '.join(known)}"
        if len(domains) == 1 and known:
            domain = known[0]
        elif not domains:
            domain = "none"
        else:
            domain = "/".join(sorted(domains))
        if failed:
            errors.append(f"chain {index} {failed}")
        chains.append({
            "index": index,
            "length": len(members),
            "domain": domain,
            "polarity": inversions % 2,
            "first": members[0] if members else "-",
            "failed": failed,
        })

    # Scan flops left out
    orphans = [name for name in flops if name not in owner]
    if orphans:
        errors.append(f"{len(orphans)} scan flops are on no chain, first {', '.join(orphans[:4])}")
    unscanned = sorted(name for name, (cell, _) in netlist.instances.items()
                       if FLOP.match(cell) and not SCAN_FLOP.match(cell) and not CLOCK_GATE.match(cell))
    return chains, flops, unscanned, errors


# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

def write_header(prefix, netlist, chains):
    tied = {
        "clk": "clk", "reg_clk": "reg_clk",
        "rst_n": "1'b1", "reg_rst_n": "1'b1",
        "test_mode": "1'b1", "scan_en": "1'b1",
        "scan_in": "scan_in", "scan_out": "scan_out",
    }
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(f"16'd{chain['length']}" for chain in reversed(chains))
    polarity = "".join(str(chain["polarity"]) for chain in reversed(chains))
    with open(prefix + "_chains.svh", "w") as handle:
        handle.write(f"localparam int CHAINS  = {count};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam logic [16*CHAINS-1:0] LENGTH = {{{lengths}}};\n")
        handle.write(f"localparam logic [CHAINS-1:0] POLARITY = {count}'b{polarity};\n")

    lines = [f"{netlist.name} dut ("]
    connections = []
    for port, (kind, width) in netlist.ports.items():
        label = port[1:] if port.startswith("\\") else port
        if label in tied:
            connections.append(f"    .{label}({tied[label]})")
        elif kind == "input":
            connections.append(f"    .{label}('0)")
        else:
            connections.append(f"    .{label}()")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(prefix + "_dut.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_mutant(path, source, netlist, chains):
    # Skip one stage in the middle of the longest chain: its successor takes
    # the SI net of the skipped flop, so that net forks
    chain = max(chains, key=lambda c: c["length"])
    members = []
    net = netlist.root(netlist.port_bits("scan_in")[chain["index"]])
    port_nets = {netlist.root(n): i for i, n in enumerate(netlist.port_bits("scan_out"))}
    while len(members) < chain["length"]:
        kind, target, _ = scan_sinks(netlist, net, port_nets)[0]
        members.append(target)
        net = netlist.net(target, "QN")
    skipped = members[len(members) // 2]
    victim = members[len(members) // 2 + 1]
    with open(source) as handle:
        text = handle.read()
    skipped_si = re.search(re.escape(skipped) + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text)
    victim_si = re.search(re.escape(victim) + r"\s*\((?:[^;]*?)\.SI\(([^)]*)\)", text)
    if not skipped_si or not victim_si:
        raise NetlistError("cannot find the SI pins to move")
    text = text[:victim_si.start(1)] + skipped_si.group(1) + text[victim_si.end(1):]
    with open(path, "w") as handle:
        handle.write(text)
    return chain["index"], skipped, victim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", help="prefix of the testbench includes to write")
    parser.add_argument("--mutant", help="copy of the netlist with one stage skipped")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        netlist.connect()
        chains, flops, unscanned, errors = trace(netlist)
    except (NetlistError, OSError, ValueError) as error:
        print(f"TRACE FAIL {error}")
        return 1

    print(f"TRACE {netlist.name}: {len(netlist.instances)} instances, {len(flops)} scan flops")
    print(f"{'chain':>5} {'length':>6} {'domain':<8} {'polarity':<9} first flop")
    for chain in chains:
        polarity = "inverted" if chain["polarity"] else "true"
        print(f"{chain['index']:>5} {chain['length']:>6} {chain['domain']:<8} {polarity:<9} {chain['first']}")
    for name in unscanned:
        print(f"TRACE unscanned {netlist.instances[name][0]} {name}")
    for error in errors[:40]:
        print(f"TRACE ERROR {error}")
    if len(errors) > 40:
        print(f"TRACE ERROR ... {len(errors) - 40} more")

    if args.mutant:
        if errors:
            print("TRACE FAIL no mutant from a netlist that does not trace")
            return 1
        try:
            index, skipped, victim = write_mutant(args.mutant, args.netlist, netlist, chains)
        except (NetlistError, OSError) as error:
            print(f"TRACE FAIL mutant: {error}")
            return 1
        print(f"TRACE mutant: chain {index}, {victim} takes the SI net of {skipped}")

    longest = max(chain["length"] for chain in chains)
    if errors:
        print(f"TRACE FAIL {len(errors)} errors, chains={len(chains)} longest={longest} flops={len(flops)}")
        return 1
    if args.header:
        write_header(args.header, netlist, chains)
    print(f"TRACE PASS chains={len(chains)} longest={longest} flops={len(flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
