#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py : scan flush test of every chain in a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

from gate_models import REPOSITORY, CheckError, compile_and_run, macro_files, module_ports
from gate_models import write_cell_models, write_stubs

DEFAULT_NETLIST = REPOSITORY / "build/flow/results/asap7/bsd/base/6_final.v"
TESTBENCH       = Path(__file__).resolve().parent / "scan_flush_tb.sv"
PATTERN_BITS    = 64       # shift cycles beyond the longest chain
MAX_CYCLES      = 8192     # stimulus depth of the testbench
TIMEOUT         = 1800     # s for each of iverilog and vvp

SCAN_FLOP  = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER     = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_\w+$")
INVERTER   = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")
CONSTANT   = re.compile(r"^\d*'[bBhHdDoO]")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    \\\S+                        # escaped identifier
  | //[^\n]*                     # line comment
  | /\*.*?\*/                    # block comment
  | \d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+
  | [A-Za-z_][\w$]*
  | \[[^\]]*\]
  | \S
""", re.S | re.X)


class Netlist:
    """A flat structural netlist: instances, ports and assign aliases."""

    def __init__(self, path):
        self.path      = path
        self.top       = None
        self.ports     = {}        # bit name -> direction
        self.instances = {}        # name -> (master, {pin: [nets]}, start, end)
        self.alias     = {}        # net -> representative net
        self.text      = path.read_text()
        self.parse()

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group(0).startswith(("//", "/*"))]
        index = 0
        modules = 0

        def statement():
            nonlocal index
            start = index
            while index < len(tokens) and tokens[index][0] != ";":
                index += 1
            words = tokens[start:index]
            index += 1
            if not words:
                return words, 0, 0
            return words, words[0][1], words[-1][2]

        def signal(parts):
            # identifier, optionally followed by one bit select
            if not parts:
                return []
            if parts[0][0] == "{":
                nets, current = [], []
                for part in parts[1:-1]:
                    if part[0] == ",":
                        nets += signal(current)
                        current = []
                    else:
                        current.append(part)
                return nets + signal(current)
            name = self.name(parts[0][0]).rstrip()
            if len(parts) == 2 and parts[1][0].startswith("["):
                name += parts[1][0]
            elif len(parts) != 1:
                raise CheckError(f"{self.path}: cannot read connection {' '.join(p[0] for p in parts)}")
            return [name]

        while index < len(tokens):
            words, start, end = statement()
            while words and words[0][0] == "endmodule":
                words = words[1:]
            if not words:
                continue
            keyword = words[0][0]
            if keyword == "module":
                modules += 1
                self.top = self.name(words[1][0])
                continue
            if keyword in ("input", "output", "inout"):
                rest = [w[0] for w in words[1:]]
                low = high = None
                if rest and rest[0].startswith("["):
                    high, low = (int(value) for value in rest[0][1:-1].split(":"))
                    rest = rest[1:]
                for name in (self.name(word) for word in rest if word != ","):
                    if high is None:
                        self.ports[name] = keyword
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
            elif keyword in ("wire", "supply0", "supply1", "timescale"):
                continue
            elif keyword == "assign":
                equal = next(position for position, word in enumerate(words) if word[0] == "=")
                left, right = signal(words[1:equal]), signal(words[equal + 1:])
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths near offset {start}")
                for target, source in zip(left, right):
                    self.join(source, target)
            elif len(words) >= 3 and words[2][0] == "(":
                master, instance = words[0][0], self.name(words[1][0])
                pins = {}
                position = 3
                while position < len(words) - 1:
                    if words[position][0] == ",":
                        position += 1
                        continue
                    if words[position][0] != "." or words[position + 2][0] != "(":
                        raise CheckError(f"{self.path}: cannot read instance {instance}")
                    pin = words[position + 1][0]
                    depth, close = 0, position + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[close][0], 0)
                        if depth == 0:
                            break
                        close += 1
                    pins[pin] = signal(words[position + 3:close])
                    position = close + 1
                self.instances[instance] = (master, pins, start, end)
            else:
                raise CheckError(f"{self.path}: cannot read statement '{keyword}' near offset {start}")
        if modules != 1:
            raise CheckError(f"{self.path}: {modules} modules; a flat netlist of one module is expected")

    def drivers(self, outputs):
        """Net -> (instance, pin) for every output pin, and for input ports."""
        driven = {}
        for name, direction in self.ports.items():
            if direction == "input":
                driven[self.find(name)] = (None, name)
        for instance, (master, pins, _, _) in self.instances.items():
            if master not in outputs:
                continue
            for pin, nets in pins.items():
                if pin in outputs[master]:
                    for net in nets:
                        driven[self.find(net)] = (instance, pin)
        return driven


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index     = index
        self.flops     = []       # scan_in to scan_out
        self.inverters = 0
        self.buffers   = 0
        self.clock     = None
        self.gated     = 0        # flops clocked through a clock gate

    @property
    def inversions(self):
        return len(self.flops) + self.inverters


def trace_chain(netlist, driven, index):
    """Walks from scan_out[index] back to scan_in[index] through SI pins."""
    chain = Chain(index)
    net = netlist.find(f"scan_out[{index}]")
    flops = []
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"chain {index}: the scan path loops at net {net}")
        seen.add(net)
        if net not in driven:
            raise CheckError(f"chain {index}: net {net} has no driver")
        instance, pin = driven[net]
        if instance is None:
            if pin != f"scan_in[{index}]":
                raise CheckError(f"chain {index}: the scan path starts at port {pin}")
            break
        master, pins, _, _ = netlist.instances[instance]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            following = pins.get("SI", [])
        elif BUFFER.match(master) and pin == "Y":
            chain.buffers += 1
            following = pins.get("A", [])
        elif INVERTER.match(master) and pin == "Y":
            chain.inverters += 1
            following = pins.get("A", [])
        else:
            raise CheckError(f"chain {index}: net {net} is driven by {master} {instance} pin {pin}, "
                             "which is no scan flop, buffer or inverter")
        if len(following) != 1:
            raise CheckError(f"chain {index}: {master} {instance} has its input unconnected")
        if CONSTANT.match(following[0]):
            raise CheckError(f"chain {index}: {master} {instance} has its input tied to {following[0]}")
        net = netlist.find(following[0])
    if not flops:
        raise CheckError(f"chain {index}: length 0, scan_in[{index}] reaches scan_out[{index}] "
                         "without a flop")
    chain.flops = flops[::-1]
    return chain


def clock_port(netlist, driven, net, cache):
    """Clock port behind a clock net, and whether a clock gate lies between."""
    start = netlist.find(net)
    if start in cache:
        return cache[start]
    net = start
    port, gated = None, False
    for _ in range(64):
        if net not in driven:
            break
        instance, pin = driven[net]
        if instance is None:
            port = pin
            break
        master, pins, _, _ = netlist.instances[instance]
        if CLOCK_GATE.match(master):
            gated = True
            following = pins.get("CLK", [])
        elif BUFFER.match(master) or INVERTER.match(master):
            following = pins.get("A", [])
        else:
            break
        if len(following) != 1:
            break
        net = netlist.find(following[0])
    cache[start] = (port, gated)
    return cache[start]


def read_order(path):
    """Chain -> flop names from the stitch step's order file."""
    order = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        flops = order.setdefault(chain, [])
        if position != len(flops):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} out of sequence")
        flops.append(fields[2].replace("\\", ""))
    return order


def compare_order(chains, order):
    if sorted(order) != [chain.index for chain in chains]:
        raise CheckError(f"order file lists chains {sorted(order)}, the netlist has {len(chains)}")
    for chain in chains:
        listed = order[chain.index]
        if len(listed) != len(chain.flops):
            raise CheckError(f"chain {chain.index}: {len(chain.flops)} flops in the netlist, "
                             f"{len(listed)} in the order file")
        for position, (traced, expected) in enumerate(zip(chain.flops, listed)):
            if traced != expected:
                raise CheckError(f"chain {chain.index} position {position}: {traced} in the netlist, "
                                 f"{expected} in the order file")


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
# A walking 1 at the chain's own position in 16 bits, alternating bits,
# pairs, then zeros; chains differ so that swapped outputs show.
def pattern_bit(chain, cycle):
    if cycle < 16:
        return int(cycle == chain)
    if cycle < 48:
        return (cycle + chain) & 1
    if cycle < PATTERN_BITS:
        return ((cycle >> 1) + chain) & 1
    return 0


def write_vectors(work, chains, cycles):
    width = len(chains)
    stimulus, expected = [], []
    for cycle in range(cycles + 1):
        stimulus.append("".join(str(pattern_bit(chain.index, cycle)) for chain in reversed(chains)))
    for cycle in range(cycles):
        bits = []
        for chain in reversed(chains):
            shifted = cycle - len(chain.flops) + 1
            if shifted < 0:
                bits.append("x")
            else:
                bits.append(str(pattern_bit(chain.index, shifted) ^ (chain.inversions & 1)))
        expected.append("".join(bits))
    (work / "stimulus.mem").write_text("\n".join(stimulus) + "\n")
    (work / "expected.mem").write_text("\n".join(expected) + "\n")
    return width


def write_broken(netlist, chain, position, value, path):
    """Copy of the netlist with one flop's SI tied to a constant."""
    flop = chain.flops[position]
    master, pins, start, end = netlist.instances[flop]
    statement = netlist.text[start:end]
    broken, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".SI(1'b{value})", statement)
    if count != 1:
        raise CheckError(f"cannot rewrite the SI pin of {flop}")
    path.write_text(netlist.text[:start] + broken + netlist.text[end:])
    return flop


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan flush test of every chain in a netlist.")
    parser.add_argument("--netlist", type=Path, default=DEFAULT_NETLIST)
    parser.add_argument("--order", type=Path, help="3_scan_order.txt of the stitch step")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build/scan")
    parser.add_argument("--break", dest="broken", metavar="CHAIN[:POSITION[:VALUE]]",
                        help="tie one flop's SI to 0, 1 or x (default 0, middle flop) in a copy "
                             "and expect the flush to fail")
    arguments = parser.parse_args()

    started = time.monotonic()
    for path in [arguments.netlist, TESTBENCH] + ([arguments.order] if arguments.order else []):
        if not path.is_file():
            raise CheckError(f"missing file {path}")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    # models and netlist
    cells = write_cell_models(work)
    macros = macro_files()
    outputs = module_ports(cells + macros)
    netlist = Netlist(arguments.netlist)
    masters = {master for master, _, _, _ in netlist.instances.values()}
    stubs = write_stubs(work, masters, outputs)
    driven = netlist.drivers(outputs)
    read_seconds = time.monotonic() - started

    # chains
    count = sum(1 for name in netlist.ports if name.startswith("scan_out["))
    if count == 0 or count != sum(1 for name in netlist.ports if name.startswith("scan_in[")):
        raise CheckError("scan_in and scan_out are missing or of unequal width")
    chains = [trace_chain(netlist, driven, index) for index in range(count)]
    cache = {}
    for chain in chains:
        ports = set()
        for flop in chain.flops:
            clock = netlist.instances[flop][1].get("CLK", [])
            port, gated = clock_port(netlist, driven, clock[0], cache) if len(clock) == 1 else (None, False)
            ports.add(port)
            chain.gated += gated
        if len(ports) != 1 or None in ports:
            raise CheckError(f"chain {chain.index}: flops on clocks {sorted(map(str, ports))}")
        chain.clock = ports.pop()
        if chain.clock not in ("clk", "hclk"):
            raise CheckError(f"chain {chain.index}: clock port {chain.clock} is neither clk nor hclk")
    if arguments.order:
        compare_order(chains, read_order(arguments.order))

    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, "
          f"read in {read_seconds:.0f} s")
    print(f"{'chain':>5} {'clock':>5} {'flops':>6} {'gated':>6} {'inverters':>9} {'buffers':>7} {'output':>8}")
    for chain in chains:
        polarity = "inverted" if chain.inversions & 1 else "true"
        print(f"{chain.index:>5} {chain.clock:>5} {len(chain.flops):>6} {chain.gated:>6} {chain.inverters:>9} "
              f"{chain.buffers:>7} {polarity:>8}")
    if arguments.order:
        print(f"order file {arguments.order}: every chain matches, flop by flop")

    # vectors
    longest = max(len(chain.flops) for chain in chains)
    cycles = longest + PATTERN_BITS
    if cycles >= MAX_CYCLES:
        raise CheckError(f"{cycles} shift cycles exceed the testbench depth of {MAX_CYCLES}")
    write_vectors(work, chains, cycles)
    hclk_chains = sum(1 << chain.index for chain in chains if chain.clock == "hclk")

    design = arguments.netlist
    if arguments.broken:
        fields = arguments.broken.split(":")
        if not re.fullmatch(r"\d+(:\d*(:[01x])?)?", arguments.broken) or int(fields[0]) >= count:
            raise CheckError(f"--break {arguments.broken}: CHAIN[:POSITION[:VALUE]] with VALUE 0, 1 or x")
        target = int(fields[0])
        chain = chains[target]
        position = int(fields[1]) if len(fields) > 1 and fields[1] else len(chain.flops) // 2
        value = fields[2] if len(fields) > 2 else "0"
        if position >= len(chain.flops):
            raise CheckError(f"chain {target} has no position {position}")
        design = work / "broken.v"
        broken_flop = write_broken(netlist, chain, position, value, design)
        print(f"break: SI of chain {target} position {position} ({broken_flop}) tied to {value} in {design}")

    plusargs = {
        "stimulus": work / "stimulus.mem",
        "expected": work / "expected.mem",
        "cycles": cycles,
        "hclk_chains": f"{hclk_chains:x}",
    }
    sources = [TESTBENCH] + cells + macros + [stubs, design]
    code, output, compiled, simulated = compile_and_run(work, "scan_flush_tb", sources, plusargs, TIMEOUT)
    lines = [line for line in output.splitlines() if line.startswith("scan_flush:")]
    for line in lines:
        print(line)
    print(f"iverilog {compiled:.0f} s, vvp {simulated:.0f} s, {cycles} shift cycles")

    passed = code == 0 and any(line.startswith("scan_flush: PASS") for line in lines) \
        and not any(line.startswith("scan_flush: FAIL") for line in lines)
    if arguments.broken:
        wrong = {int(match.group(1)) for line in lines
                 for match in [re.match(r"scan_flush: FAIL chain (\d+)", line)] if match}
        if not passed and wrong == {target}:
            print(f"SCAN FLUSH BREAK TEST PASS: the flush failed on chain {target} alone")
            return 0
        print(f"SCAN FLUSH BREAK TEST FAIL: chains failed {sorted(wrong)}, chain {target} alone expected")
        return 1
    if passed:
        print(f"SCAN FLUSH PASS: {count} chains")
        return 0
    if not lines:
        print(f"SCAN FLUSH FAIL: no result from the testbench (vvp exit {code}), see {work}/vvp.log")
    else:
        print("SCAN FLUSH FAIL")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN FLUSH FAIL: {error}")
        sys.exit(1)
