#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDF[HL]x")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
LATCH = re.compile(r"^(DLL|DHL)x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(), match.start(), match.end()


class Netlist:
    def __init__(self, path, directions):
        self.text = Path(path).read_text()
        self.directions = directions
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = []
        self.parse()

    def parse(self):
        statement = []
        header = False
        for token in tokens(self.text):
            if token[1] == "module":
                header = True
                statement = []
            elif token[1] == ";":
                if not header:
                    self.statement(statement)
                header = False
                statement = []
            elif token[1] != "endmodule":
                statement.append(token)

    def statement(self, items):
        if not items:
            return
        keyword = items[0][1]
        if keyword in ("input", "output", "inout"):
            self.declaration(keyword, items[1:])
        elif keyword == "assign":
            equal = [index for index, item in enumerate(items) if item[1] == "="][0]
            target = self.bits(items[1:equal])
            source = self.bits(items[equal + 1:])
            for left, right in zip(target, source):
                self.aliases.append((right, left))
        elif keyword not in ("wire", "reg", "supply0", "supply1", "tri") and len(items) > 2 and items[2][1] == "(":
            self.instance(items)

    def declaration(self, direction, items):
        if items and items[0][1] == "[":
            msb, lsb = int(items[1][1]), int(items[3][1])
            for item in items[5:]:
                if item[0] in ("name", "escaped"):
                    for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                        self.ports[f"{plain(item[1])}[{bit}]"] = direction
        else:
            for item in items:
                if item[0] in ("name", "escaped"):
                    self.ports[plain(item[1])] = direction

    def bits(self, items):
        result = []
        index = 0
        while index < len(items):
            kind, value = items[index][0], items[index][1]
            if kind in ("name", "escaped"):
                name = plain(value)
                if index + 1 < len(items) and items[index + 1][1] == "[":
                    name = f"{name}[{items[index + 2][1]}]"
                    index += 3
                result.append(name)
            elif kind == "number":
                result.append("'" + value)
            index += 1
        return result

    def instance(self, items):
        master = items[0][1]
        name = plain(items[1][1])
        pins = {}
        spans = {}
        index = 3
        while index < len(items):
            if items[index][1] == "." and index + 2 < len(items):
                pin = items[index + 1][1]
                depth = 0
                start = index + 2
                end = start
                while end < len(items):
                    if items[end][1] in ("(", "{"):
                        depth += 1
                    elif items[end][1] in (")", "}"):
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                expression = items[start + 1:end]
                bits = self.bits(expression)
                if len(bits) == 1 and not bits[0].startswith("'"):
                    pins[pin] = bits[0]
                    spans[pin] = (items[start + 1][2], items[end - 1][3]) if expression else None
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins, spans)
        outputs = self.directions.get(cell_kind(master), set())
        for pin, net in pins.items():
            if pin in outputs:
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def finish(self):
        for source, target in self.aliases:
            self.loads.setdefault(source, []).append(("=", target))
            self.drivers[target] = ("=", source)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cell_kind(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", master)


def read_directions(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, re.DOTALL):
            name, body = cell_kind(match.group(1)), match.group(2)
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", body):
                for part in declaration.group(1).split(","):
                    words = re.sub(r"\[[^\]]*\]", " ", part).split()
                    if not words or words[0] in ("input", "inout"):
                        break
                    pins.add(words[-1])
            outputs[name] = pins
    return outputs


def read_shift_sdc(path):
    text = Path(path).read_text()
    clocks = {}
    cases = {}
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            waveform = re.search(r"-waveform\s+\{\s*([\d.]+)\s+([\d.]+)\s*\}", line)
            port = re.search(r"get_ports\s+\{?\s*(\w+(?:\[\d+\])?)", line)
            if not (name and period and port):
                continue
            period = float(period.group(1))
            rise, fall = (float(waveform.group(1)), float(waveform.group(2))) if waveform else (0.0, period / 2)
            clocks[port.group(1)] = (name.group(1), period, rise, fall)
        elif line.startswith("set_case_analysis"):
            match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?\s*(\w+(?:\[\d+\])?)", line)
            if match:
                cases[match.group(2)] = match.group(1)
    return clocks, cases


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.buffers = 0
        self.inverters = 0
        self.parity = 0
        self.domains = []
        self.end = None
        self.errors = []

    @property
    def length(self):
        return len(self.flops)


# chain pins reached from a net through buffers and inverters
def follow(netlist, net):
    found = []
    stack = [(net, 0, 0, 0)]
    seen = set()
    while stack:
        current, inversions, buffers, inverters = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.ports.get(current) == "output" and current.startswith("scan_out["):
            found.append(("port", current, inversions, buffers, inverters))
        for name, pin in netlist.loads.get(current, []):
            if name == "=":
                stack.append((pin, inversions, buffers, inverters))
                continue
            master = netlist.instances[name][0]
            pins = netlist.instances[name][1]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions, buffers, inverters))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", name, inversions, buffers, inverters))
            elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inversions, buffers + 1, inverters))
            elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inversions ^ 1, buffers, inverters + 1))
    return found


# input port behind a net, and its inversion
def source(netlist, net, memo):
    path = []
    result = (None, 0)
    while True:
        if net in memo:
            result = memo[net]
            break
        if netlist.ports.get(net) == "input":
            result = (net, 0)
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        name, pin = driver
        if name == "=":
            path.append((net, 0))
            net = pin
            continue
        master, pins, _ = netlist.instances[name]
        if BUFFER.match(master) and "A" in pins:
            path.append((net, 0))
            net = pins["A"]
        elif INVERTER.match(master) and "A" in pins:
            path.append((net, 1))
            net = pins["A"]
        elif CLOCK_GATE.match(master) and "CLK" in pins:
            path.append((net, 0))
            net = pins["CLK"]
        else:
            break
    port, inversion = result
    for step, flip in reversed(path):
        inversion ^= flip
        memo[step] = (port, inversion)
    return port, inversion


def trace(netlist, index, clock_ports, clock_memo, enable_memo):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    if netlist.ports.get(net) != "input":
        chain.errors.append(f"no input port {net}")
        return chain
    visited = set()
    while True:
        endpoints = follow(netlist, net)
        if not endpoints:
            chain.errors.append(f"stops after {chain.length} flops: net {net} reaches no SI pin, lockup latch or scan_out")
            return chain
        if len(endpoints) > 1:
            names = ", ".join(f"{kind} {name}" for kind, name, *_ in endpoints[:4])
            chain.errors.append(f"forks after {chain.length} flops at net {net}: {names}")
            return chain
        kind, name, inversions, buffers, inverters = endpoints[0]
        chain.parity ^= inversions
        chain.buffers += buffers
        chain.inverters += inverters
        if kind == "port":
            chain.end = name
            if name != f"scan_out[{index}]":
                chain.errors.append(f"ends on {name}")
            return chain
        if name in visited:
            chain.errors.append(f"loops back to {name}")
            return chain
        visited.add(name)
        master, pins, _ = netlist.instances[name]
        clock = source(netlist, pins.get("CLK", ""), clock_memo)[0] or "no port"
        if clock not in clock_ports:
            chain.errors.append(f"{name} is clocked from {clock}, which has no shift clock")
        if kind == "flop":
            chain.flops.append(name)
            chain.parity ^= 1
            enable, inversion = source(netlist, pins.get("SE", ""), enable_memo)
            if enable != "scan_en" or inversion:
                chain.errors.append(f"{name}: SE comes from {enable or 'no port'}{' inverted' if inversion else ''}, not scan_en")
            if not chain.domains or chain.domains[-1][0] != clock:
                chain.domains.append([clock, 0])
            chain.domains[-1][1] += 1
            net = pins.get("QN")
        else:
            chain.latches.append(name)
            chain.domains.append([f"latch on {clock}", 0])
            net = pins.get("Q")
        if net is None:
            chain.errors.append(f"{name} has no output net")
            return chain


# The SI pin of the middle flop of one chain is moved to an undriven net in a copy of the
# netlist, which both the trace and the shift must then report.
def damage(netlist, chains, index, out_path):
    if not 0 <= index < len(chains) or chains[index].length < 3:
        sys.exit(f"scan_chains: chain {index} does not exist or is too short to damage")
    chain = chains[index]
    victim = chain.flops[chain.length // 2]
    start, end = netlist.instances[victim][2]["SI"]
    text = netlist.text
    line = text.rfind("\n", 0, start) + 1
    statement = text.rfind(";", 0, line) + 1
    text = text[:statement] + "\n wire scan_damage_open;" + text[statement:start] + "scan_damage_open" + text[end:]
    Path(out_path).write_text(text)
    return victim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--damage", type=int)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for path in [arguments.netlist, arguments.sdc, *arguments.models]:
        if not Path(path).is_file():
            sys.exit(f"scan_chains: missing input {path}")
    directions = read_directions(arguments.models)
    if "SDFHx1" not in directions:
        sys.exit("scan_chains: the cell models hold no SDFH scan flop")

    # shift clocks and held inputs
    clocks, held = read_shift_sdc(arguments.sdc)
    problems = []
    for port in ("core_clk", "apb_pclk"):
        if port not in clocks:
            problems.append(f"{arguments.sdc} creates no clock on {port}")
    for port in ("scan_en", "test_mode"):
        if port not in held:
            problems.append(f"{arguments.sdc} holds no case value on {port}")
    if problems:
        sys.exit("scan_chains: " + "; ".join(problems))
    core, apb = clocks["core_clk"], clocks["apb_pclk"]
    if core[1:] != apb[1:]:
        sys.exit(f"scan_chains: shift clocks are not in phase: core_clk {core[1:]} and apb_pclk {apb[1:]} ps")
    print(f"shift clocks: core_clk and apb_pclk, period {core[1]:g} ps, rise {core[2]:g} ps, fall {core[3]:g} ps")

    netlist = Netlist(arguments.netlist, directions)
    netlist.finish()
    if not any(SCAN_FLOP.match(master) for master, _, _ in netlist.instances.values()):
        sys.exit(f"scan_chains: {arguments.netlist} holds no scan flop")

    def trace_all(netlist):
        clock_memo, enable_memo = {}, {}
        return [trace(netlist, index, clocks, clock_memo, enable_memo) for index in range(arguments.chains)]

    chains = trace_all(netlist)
    netlist_path = arguments.netlist
    if arguments.damage is not None:
        netlist_path = str(out / "damaged.v")
        victim = damage(netlist, chains, arguments.damage, netlist_path)
        print(f"damage: SI of {victim} on chain {arguments.damage} left open in {netlist_path}")
        netlist = Netlist(netlist_path, directions)
        netlist.finish()
        chains = trace_all(netlist)

    # sequential cells left off every chain
    on_chain = {name for chain in chains for name in chain.flops + chain.latches}
    stray = sorted(name for name, (master, _, _) in netlist.instances.items()
                   if SEQUENTIAL.match(master) and name not in on_chain)
    errors = [f"chain {chain.index}: {error}" for chain in chains for error in chain.errors]
    if stray:
        errors.append(f"{len(stray)} sequential cells on no chain, such as {', '.join(stray[:3])}")

    # chain table
    lines = [f"{'chain':<6}{'flops':>6}{'latches':>8}{'buffers':>8}{'inverters':>10}  {'polarity':<10}{'end':<13}clock order"]
    for chain in chains:
        polarity = "inverting" if chain.parity else "true"
        order = ", ".join(f"{count} {clock}" if count else clock for clock, count in chain.domains)
        lines.append(f"{chain.index:<6}{chain.length:>6}{len(chain.latches):>8}{chain.buffers:>8}{chain.inverters:>10}  "
                     f"{polarity:<10}{chain.end or '-':<13}{order}")
    flops = sum(1 for master, _, _ in netlist.instances.values() if SCAN_FLOP.match(master))
    lines.append(f"scan flops in the netlist: {flops}, on chains: {sum(chain.length for chain in chains)}")
    report = "\n".join(lines)
    print(report)
    (out / "scan_chains.rpt").write_text(report + "\n")

    # bench settings
    parity = "".join(str(chain.parity) for chain in reversed(chains))
    lengths = "".join(f"    {chain.index}: return {chain.length if not chain.errors else -1};\n" for chain in chains)
    (out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {arguments.chains};\n"
        f"localparam bit [CHAINS-1:0] PARITY = {arguments.chains}'b{parity};\n"
        f"localparam int LONGEST = {max(max(chain.length for chain in chains), 1)};\n"
        f"localparam real PERIOD = {core[1]};\n"
        f"localparam real RISE = {core[2]};\n"
        f"localparam real FALL = {core[3]};\n"
        f"localparam bit SCAN_EN = 1'b{held['scan_en']};\n"
        f"localparam bit TEST_MODE = 1'b{held['test_mode']};\n"
        "\n"
        "function automatic int chain_length(int chain);\n"
        "  case (chain)\n"
        f"{lengths}"
        "    default: return -1;\n"
        "  endcase\n"
        "endfunction\n")

    for error in errors[:20]:
        print(f"SCAN_TRACE FAIL {error}")
    if len(errors) > 20:
        print(f"SCAN_TRACE FAIL and {len(errors) - 20} more")
    if errors:
        return 1
    print("SCAN_TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
