import argparse
import os
import random
import re
import sys

from simulation import (CheckError, ICARUS_DEFINES, kit_models, portless_cells, require_file, run, strip_physical,
                        verilog_of)

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="stitched netlist (.v, or .odb written out first)")
parser.add_argument("--sram-model", required=True)
parser.add_argument("--harness", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--axi-chains", default="15", help="chains on s_axi_aclk; the others are on clk")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("--break-chain", type=int, help="write a copy of the netlist with this chain broken, and stop")
parser.add_argument("--output", help="netlist written by --break-chain")
arguments = parser.parse_args()

TOP = "koror_tsm"
HARNESS_TOP = "scan_shift_tb"
MAX_CYCLES = 65536
CELL_PREFIX = "sky130_fd_sc_hd__"

BUFFERS = {"buf", "bufbuf", "clkbuf", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25", "clkdlybuf4s50",
           "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s", "dlymetal6s4s", "dlymetal6s6s"}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv"}
CLOCK_GATES = {"dlclkp", "sdlclkp"}
AND_GATES = {"and2", "and3", "and4"}


# VERILOG
# A flat structural netlist as OpenROAD or Yosys writes it: declarations, instances with
# named connections, and assigns. Anything else is an error.
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X | re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"unparsed text at line {line}: {text[position:position + 60]!r}")
        kind = found.lastgroup
        if kind != "space":
            result.append((kind, found.group(kind), position))
        position = found.end()
    return result


def constant_bits(text):
    found = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not found:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width = int(found.group(1) or 32)
    base = found.group(2).lower()
    digits = found.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": None}[base]
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    bits = bits.replace("?", "z")
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, text):
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []
        self.spans = {}
        self.items = tokens(text)
        self.index = 0
        self.parse()

    def peek(self, offset=0):
        if self.index + offset >= len(self.items):
            return (None, None, len(self.items))
        return self.items[self.index + offset]

    def take(self, expected=None):
        kind, value, position = self.peek()
        if value is None or (expected is not None and value != expected):
            raise CheckError(f"expected {expected!r} but found {value!r} in the netlist")
        self.index += 1
        return value

    def identifier(self):
        kind, value, position = self.peek()
        if kind not in ("escaped", "name"):
            raise CheckError(f"expected a name but found {value!r} in the netlist")
        self.index += 1
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits_of(self, name, select=None):
        declared = self.ranges.get(name)
        if select is None:
            if declared is None:
                return [name]
            high, low = declared
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        kind, value, position = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            bits = self.expression_list("}")
            self.take("}")
            return bits
        if kind == "number":
            self.index += 1
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return self.bits_of(name, (high, low))
        return self.bits_of(name)

    def expression_list(self, end):
        bits = []
        while True:
            bits += self.expression()
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] == end:
                return bits
            raise CheckError(f"unexpected {self.peek()[1]!r} in a concatenation")

    def parse(self):
        modules = 0
        while self.peek()[1] is not None:
            word = self.take()
            if word != "module":
                raise CheckError(f"expected a module but found {word!r}")
            name = self.identifier()
            modules += 1
            if name != TOP or modules > 1:
                raise CheckError(f"the netlist must hold the flat module {TOP} alone, found {name}")
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.body()

    def body(self):
        while True:
            kind, word, position = self.peek()
            if word is None:
                raise CheckError("the netlist ends inside its module")
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range()
                while True:
                    name = self.identifier()
                    if span is not None:
                        self.ranges[name] = span
                    if word != "wire":
                        self.directions[name] = word
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"assign of {len(right)} bits to {len(left)} bits")
                self.assigns += list(zip(left, right))
            else:
                self.instance(position)

    def instance(self, start):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise CheckError(f"parameters on instance of {cell} are not supported")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)
        self.spans[name] = (start, self.items[self.index - 1][2] + 1)


# CELL PORTS
# Pin directions and widths come from the kit's port-only models and from the SRAM model.
DECLARATION = re.compile(r"""
    \b(input|output|inout)\b \s* (?:wire|reg|logic)? \s*
    (\[\s*\d+\s*:\s*\d+\s*\])? \s*
    ([^;()]*?) \s* (?=[;)]|\binput\b|\boutput\b|\binout\b)
""", re.X)


def model_ports(paths):
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\S+)\s*(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for direction, span, names in DECLARATION.findall(body):
                width = 1
                if span:
                    high, low = (int(value) for value in re.findall(r"\d+", span))
                    width = abs(high - low) + 1
                for pin in re.split(r"\s*,\s*", names.strip().rstrip(",")):
                    if pin:
                        pins[pin] = (direction, width)
            ports[module] = pins
    return ports


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, ports):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            self.union(left, right)
        self.drivers = {}
        self.cell_of = {}
        for name, direction in netlist.directions.items():
            if direction == "input":
                for bit in netlist.bits_of(name):
                    self.drive(bit, ("port", bit, None))
        for name, (cell, pins) in netlist.instances.items():
            if cell not in ports:
                raise CheckError(f"cell {cell} of {name} has no model")
            self.cell_of[name] = cell
            for pin, bits in pins.items():
                if pin not in ports[cell]:
                    raise CheckError(f"{name} connects pin {pin}, which {cell} does not have")
                direction, width = ports[cell][pin]
                if bits and len(bits) != width:
                    raise CheckError(f"{name}.{pin} takes {width} bits, {len(bits)} connected")
                if direction == "output":
                    for offset, bit in enumerate(bits):
                        self.drive(bit, ("cell", name, pin if width == 1 else f"{pin}[{width - 1 - offset}]"))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right

    def drive(self, bit, source):
        root = self.find(bit)
        if root in self.drivers and self.drivers[root] != source:
            raise CheckError(f"net {bit} has two drivers")
        self.drivers[root] = source

    def driver(self, bit):
        root = self.find(bit)
        if root.startswith("1'b"):
            return ("constant", root, None)
        return self.drivers.get(root, ("undriven", bit, None))

    def pin(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin) or []
        return bits[0] if len(bits) == 1 else None


def base_name(cell):
    if not cell.startswith(CELL_PREFIX):
        return cell
    return re.sub(r"_\d+$", "", cell[len(CELL_PREFIX):])


def is_flop(cell):
    return re.fullmatch(r"(sedf|sdf|edf|df)[a-z]{3}", base_name(cell)) is not None


def is_scan_flop(ports, cell):
    return is_flop(cell) and {"SCD", "SCE"} <= set(ports[cell])


def plain(bit):
    return bit[1:] if bit.startswith("\\") else bit


# Follows a net back through buffers and inverters to what really drives it.
def through_buffers(graph, bit, limit=64):
    inverted = False
    for _ in range(limit):
        if bit is None:
            return ("undriven", "an unconnected pin", None), inverted, bit
        source = graph.driver(bit)
        if source[0] != "cell":
            return source, inverted, bit
        base = base_name(graph.cell_of[source[1]])
        if base in BUFFERS:
            bit = graph.pin(source[1], "A")
        elif base in INVERTERS:
            bit = graph.pin(source[1], "A")
            inverted = not inverted
        else:
            return source, inverted, bit
    raise CheckError(f"more than {limit} buffers in a row before {bit}")


def is_port(source, port):
    return source[0] == "port" and source[1] == port


# CLOCK OF A FLOP
def clock_of(graph, instance, ports):
    cell = graph.cell_of[instance]
    pin = "CLK" if "CLK" in ports[cell] else "CLK_N"
    inverted = pin == "CLK_N"
    bit = graph.pin(instance, pin)
    for _ in range(16):
        if bit is None:
            return None, f"{plain(instance)} has no clock"
        source, flipped, bit = through_buffers(graph, bit)
        inverted ^= flipped
        if source[0] == "port":
            return (source[1], inverted), None
        if source[0] == "cell" and base_name(graph.cell_of[source[1]]) in CLOCK_GATES and source[2] == "GCLK":
            bit = graph.pin(source[1], "CLK")
            continue
        described = graph.cell_of.get(source[1], source[0]) if source[0] == "cell" else source[0]
        return None, f"clock of {plain(instance)} comes from {described} {plain(str(source[1]))}"
    return None, f"clock of {plain(instance)} passes more than 16 clock gates"


# CHAIN TRACE
# Each chain is followed back from its scan_out port: the test_mode gate, then from each
# scan flop's Q to the SCD pin of the flop before it, until a scan_in port is reached.
def trace_chain(graph, ports, chain):
    flops = []
    gates = []
    problems = []
    inverted = False
    bit = f"scan_out[{chain}]"
    seen = set()
    while True:
        source, flipped, bit = through_buffers(graph, bit)
        inverted ^= flipped
        kind, name, pin = source
        if kind == "port":
            if name != f"scan_in[{chain}]":
                problems.append(f"chain {chain} starts at port {name}, not scan_in[{chain}]")
            break
        if kind != "cell":
            problems.append(f"chain {chain} is broken after {len(flops)} flops from scan_out: "
                            f"{plain(str(name))} is {kind}")
            break
        cell = graph.cell_of[name]
        base = base_name(cell)
        if base in AND_GATES and not flops:
            inputs = [pin for pin in ports[cell] if ports[cell][pin][0] == "input"]
            data = []
            for gate_pin in inputs:
                gate_source, gate_inverted, _ = through_buffers(graph, graph.pin(name, gate_pin))
                if not (is_port(gate_source, "test_mode") and not gate_inverted):
                    data.append(gate_pin)
            if len(data) != 1:
                problems.append(f"chain {chain}: gate {plain(name)} before scan_out is not an AND with test_mode")
                break
            gates.append(name)
            bit = graph.pin(name, data[0])
            continue
        if is_scan_flop(ports, cell) and pin in ("Q", "Q_N"):
            if name in seen:
                problems.append(f"chain {chain} loops at {plain(name)}")
                break
            seen.add(name)
            flops.append(name)
            inverted ^= pin == "Q_N"
            bit = graph.pin(name, "SCD")
            continue
        problems.append(f"chain {chain} is broken after {len(flops)} flops from scan_out: "
                        f"net {plain(bit)} is driven by {cell} {plain(name)}")
        break
    if len(gates) != 1 and not problems:
        problems.append(f"chain {chain} reaches scan_out through {len(gates)} test_mode gates, not one")
    flops.reverse()
    return flops, inverted, problems


def trace(graph, ports, axi_chains):
    chains = []
    failures = []
    for chain in range(arguments.chains):
        flops, inverted, problems = trace_chain(graph, ports, chain)
        failures += problems
        clocks = {}
        clock_problems = []
        enable_problems = []
        for flop in flops:
            clock, problem = clock_of(graph, flop, ports)
            if problem:
                clock_problems.append(problem)
            else:
                clocks.setdefault(clock, []).append(flop)
            enable, enable_inverted, _ = through_buffers(graph, graph.pin(flop, "SCE"))
            if not is_port(enable, "scan_en") or enable_inverted:
                enable_problems.append(flop)
        if clock_problems:
            failures.append(f"chain {chain}: {len(clock_problems)} flops without a clock port, first: "
                            f"{clock_problems[0]}")
        if enable_problems:
            failures.append(f"chain {chain}: SCE of {len(enable_problems)} flops does not come from scan_en "
                            f"(first {plain(enable_problems[0])})")
        expected = ("s_axi_aclk" if chain in axi_chains else "clk", False)
        if len(clocks) > 1:
            detail = ", ".join(f"{len(members)} on {port}{' inverted' if flipped else ''} (first {plain(members[0])})"
                               for (port, flipped), members in clocks.items())
            failures.append(f"chain {chain} mixes clocks: {detail}")
        elif clocks and expected not in clocks:
            port, flipped = next(iter(clocks))
            failures.append(f"chain {chain} is clocked from {port}{' inverted' if flipped else ''}, "
                            f"not from {expected[0]}")
        if not flops and not problems:
            failures.append(f"chain {chain} holds no flop")
        chains.append({"flops": flops, "inverted": inverted, "complete": not problems,
                       "clock": "/".join(sorted(port for port, _ in clocks)) or "none"})

    # Every flop of the netlist must be on a chain.
    on_chains = {flop for chain in chains for flop in chain["flops"]}
    flops = [name for name, cell in graph.cell_of.items() if is_flop(cell)]
    plain_flops = [name for name in flops if not is_scan_flop(ports, graph.cell_of[name])]
    left_out = [name for name in flops if name not in on_chains and is_scan_flop(ports, graph.cell_of[name])]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops are not scan flops (first {plain(plain_flops[0])})")
    if left_out:
        failures.append(f"{len(left_out)} scan flops are on no chain (first {plain(left_out[0])})")
    return chains, failures, len(flops)


# FAULT
def break_chain(text, netlist, chains):
    victim = chains[arguments.break_chain]["flops"]
    donor = chains[(arguments.break_chain + 1) % arguments.chains]["flops"]
    if len(victim) < 2 or not donor:
        raise CheckError("the chains are too short to break")
    flop = victim[len(victim) // 2]
    source = donor[len(donor) // 2]
    start, end = netlist.spans[flop]
    statement = text[start:end]
    q_net = netlist.instances[source][1]["Q"][0]
    changed, count = re.subn(r"\.SCD\s*\([^)]*\)", lambda _: f".SCD({q_net} )", statement)
    if count != 1:
        raise CheckError(f"no single SCD connection in {plain(flop)}")
    print(f"chain {arguments.break_chain}: SCD of {plain(flop)} (flop {len(victim) // 2 + 1} of {len(victim)}) "
          f"now taken from Q of {plain(source)}, in chain {(arguments.break_chain + 1) % arguments.chains}")
    return text[:start] + changed + text[end:]


# SIMULATION
def simulate(netlist_path, models, cycles, patterns):
    pattern_path = os.path.join(arguments.work, "patterns.hex")
    with open(pattern_path, "w") as handle:
        for word in patterns:
            handle.write(f"{word:04x}\n")
    simulated = os.path.join(arguments.work, "netlist.v")
    removed = strip_physical(netlist_path, simulated, models["cells"])
    binary = os.path.join(arguments.work, f"{HARNESS_TOP}.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", HARNESS_TOP] + ICARUS_DEFINES
    command += [arguments.harness, arguments.sram_model, models["primitives"], models["cells"], simulated]
    compile_seconds = run(command, os.path.join(arguments.work, "compile.log"), arguments.timeout)
    run_log = os.path.join(arguments.work, "run.log")
    run_seconds = run(["vvp", "-n", binary, f"+patterns={pattern_path}", f"+cycles={cycles}"], run_log,
                      arguments.timeout)

    outputs = []
    finished = False
    for line in open(run_log, errors="replace").read().splitlines():
        found = re.fullmatch(r"SCAN (\d+) ([01xzXZ]{16})", line)
        if found and int(found.group(1)) == len(outputs) and not finished:
            outputs.append(found.group(2).lower()[::-1])
            continue
        if line == f"SCAN END {cycles}" and len(outputs) == cycles:
            finished = True
            continue
        if line.strip():
            raise CheckError(f"unparsed line in {run_log}: {line}")
    if not finished:
        raise CheckError(f"the simulation stopped after {len(outputs)} of {cycles} cycles")
    return outputs, removed, compile_seconds, run_seconds


# Finds the shift delay at which scan_out repeats the pattern over the whole overlap.
def delay_of(sent, seen, overlap):
    for delay in range(len(sent) - overlap + 1):
        if seen[delay:] == sent[:len(sent) - delay]:
            return delay
    return None


def compare(chains, outputs, patterns, overlap):
    failures = []
    rows = []
    cycles = len(outputs)
    for chain, info in enumerate(chains):
        sent = "".join(str((word >> chain) & 1) for word in patterns)
        expected_sent = sent.translate(str.maketrans("01", "10")) if info["inverted"] else sent
        seen = "".join(output[chain] for output in outputs)
        first = next((k for k, bit in enumerate(seen) if bit in "01"), None)
        delay = delay_of(expected_sent, seen, overlap)
        measured = None if delay is None else delay + 1
        length = len(info["flops"]) if info["complete"] else None
        if measured is None:
            inverse = delay_of(expected_sent.translate(str.maketrans("01", "10")), seen, overlap)
            if inverse is not None:
                failures.append(f"scan_out[{chain}] gives the pattern inverted after {inverse + 1} shifts")
            elif length is not None and length - 1 < cycles:
                start = length - 1
                wrong = [k for k in range(start, cycles) if seen[k] != expected_sent[k - start]]
                failures.append(f"scan_out[{chain}] does not repeat the pattern after {length} shifts: "
                                f"{len(wrong)} of {cycles - start} cycles differ, first at cycle {wrong[0]} "
                                f"(got {seen[wrong[0]]}, sent {expected_sent[wrong[0] - start]})")
            else:
                failures.append(f"scan_out[{chain}] does not repeat the pattern at any delay "
                                f"({seen.count('x')} of {cycles} cycles unknown)")
        elif length is not None and measured != length:
            failures.append(f"scan_out[{chain}] repeats the pattern after {measured} shifts, "
                            f"but the netlist chain holds {length} flops")
        rows.append((chain, info["clock"], length, measured, first))
    return rows, failures


def main():
    os.makedirs(arguments.work, exist_ok=True)
    require_file(arguments.netlist, "netlist")
    require_file(arguments.harness, "harness")
    require_file(arguments.sram_model, "SRAM model")
    models = kit_models()
    axi_chains = {int(chain) for chain in arguments.axi_chains.split(",") if chain.strip()}

    netlist_path = verilog_of(arguments.netlist, arguments.work, arguments.timeout)
    text = open(netlist_path).read()
    netlist = Netlist(text)
    ports = model_ports([models["ports"], arguments.sram_model])
    for cell in portless_cells(models["cells"]):
        ports.setdefault(cell, {})
    graph = Graph(netlist, ports)
    chains, failures, flop_count = trace(graph, ports, axi_chains)

    if arguments.break_chain is not None:
        if not arguments.output:
            raise CheckError("--break-chain needs --output")
        with open(arguments.output, "w") as handle:
            handle.write(break_chain(text, netlist, chains))
        return 0

    # The pattern runs past the longest chain by the chain's own length and 64 cycles more,
    # so every chain shows more than its whole length of pattern.
    longest = max([len(chain["flops"]) for chain in chains] + [1])
    overlap = longest + 64
    cycles = overlap + longest
    if cycles > MAX_CYCLES:
        raise CheckError(f"{cycles} shift cycles exceed the harness's {MAX_CYCLES}")
    generator = random.Random(arguments.seed)
    patterns = [generator.getrandbits(arguments.chains) for _ in range(cycles)]
    outputs, removed, compile_seconds, run_seconds = simulate(netlist_path, models, cycles, patterns)
    rows, mismatches = compare(chains, outputs, patterns, overlap)
    failures += mismatches

    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances ({removed} port-less left out of the "
          f"simulation), {flop_count} flops")
    print(f"shift of {cycles} cycles at 50 ns, seed {arguments.seed}: compile {compile_seconds:.1f} s, "
          f"simulation {run_seconds:.1f} s")
    print("chain  clock           netlist  simulated  first known")
    for chain, clock, length, measured, first in rows:
        print(f"{chain:5d}  {clock:14s}  {'-' if length is None else length:>7}  "
              f"{'-' if measured is None else measured:>9}  {'-' if first is None else first:>11}")
    for failure in failures:
        print("FAIL " + failure)
    print("scan_shift: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


try:
    sys.exit(main())
except CheckError as error:
    print(f"FAIL {error}")
    print("scan_shift: FAIL")
    sys.exit(1)
