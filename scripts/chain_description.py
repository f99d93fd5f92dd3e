#!/usr/bin/env python3
"""Scan chain description of a level, from its final netlist.

    python3 scripts/chain_description.py slice|tile [--views views]
        [--shift build/scanshift/LEVEL/result.txt] [--output doc/chains_LEVEL.rst]
    python3 scripts/chain_description.py --selftest

Every chain is traced in the netlist itself, back from its scan_out port:
through buffers and inverters, from a scan flop's QN to its SI, through a
lockup latch from Q to D and, in the tile, through a slice from its
scan_out[j] pin to its scan_in[j] pin, until a scan_in port. Each flop's
clock is traced back to its port through buffers, inverters and clock gates,
and its SE pin to scan_en. The description gives each chain's ports, length,
clock and edge, first and last flop, the inversions from scan_in to scan_out
(every SDFH flop inverts, as it has only QN, and so does every inverter on
the path), the buffers on the path and the lockup latches.

The script fails if the netlist disagrees with the chain file that placement
wrote (the same elements in the same order, and the same inversions ahead of
each), if a scan flop stands outside every chain, or if a length or an
inversion count disagrees with what the gate-level shift run measured
(scripts/scan_shift.sh, its result.txt). With --output it writes the tables
as reStructuredText, which doc/test.rst includes; the run that the views come
from is read from views/MANIFEST.

By default the netlist is the one that make views built,
build/<level>/views/sssp_<level>.v.gz (the repository holds no netlist, and
views/MANIFEST gives its SHA-256), and the chain file the committed view,
views/<level>/sssp_<level>_chains.tsv; the tile also reads the slice's. --selftest runs the checks on the small
netlist in tests/cases/chains_selftest.v and on broken copies of it, which
must fail.
"""

import argparse
import gzip
import hashlib
import os
import re
import sys
import tempfile

SLICES = 8
SLICE_CHAINS = 16
TOP_CHAINS = 8
FIRST_TOP_PORT = SLICES * SLICE_CHAINS

# Output pins of the kit's cells; every other pin of a cell is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class ChainError(Exception):
    pass


# ---------------------------------------------------------------- netlist

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S",
                   re.S)


def read_text(path):
    data = open(path, "rb").read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> direction
        self.ranges = {}      # bus name -> (msb, lsb)
        self.instances = {}   # name -> (cell, {pin: [bits, msb first]})
        self.assigns = []     # (lhs bits, rhs bits)


def read_verilog(path):
    """The modules of a structural netlist as write_verilog writes it."""
    tokens = [t for t in TOKEN.findall(read_text(path)) if not t.startswith(("//", "/*"))]
    modules = {}
    at = 0
    module = None

    def expect(word):
        nonlocal at
        if tokens[at] != word:
            raise ChainError(f"{path}: '{word}' expected at '{' '.join(tokens[at:at + 8])}'")
        at += 1

    def number():
        nonlocal at
        value = int(tokens[at])
        at += 1
        return value

    def name():
        nonlocal at
        word = tokens[at]
        at += 1
        return word[1:] if word.startswith("\\") else word

    def bits_of(word):
        if word in module.ranges:
            msb, lsb = module.ranges[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{i}]" for i in range(msb, lsb + step, step)]
        return [word]

    def expression():
        """Bits of an expression, most significant first."""
        nonlocal at
        word = tokens[at]
        if word == "{":
            at += 1
            bits = []
            while tokens[at] != "}":
                bits += expression()
                if tokens[at] == ",":
                    at += 1
            at += 1
            return bits
        if word == ")":
            return []
        match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", word)
        if match:
            at += 1
            width = int(match.group(1))
            return [f"const:{word}"] * width
        if re.fullmatch(r"\d+", word):
            at += 1
            return [f"const:{word}"]
        base = name()
        if tokens[at] == "[":
            at += 1
            first = number()
            if tokens[at] == ":":
                at += 1
                second = number()
                expect("]")
                step = -1 if first >= second else 1
                return [f"{base}[{i}]" for i in range(first, second + step, step)]
            expect("]")
            return [f"{base}[{first}]"]
        return bits_of(base)

    while at < len(tokens):
        word = tokens[at]
        if word == "module":
            at += 1
            module = Module(name())
            modules[module.name] = module
            while tokens[at] != ";":
                at += 1
            at += 1
        elif word == "endmodule":
            at += 1
            module = None
        elif module is None:
            raise ChainError(f"{path}: '{word}' outside a module")
        elif word in ("input", "output", "inout", "wire"):
            at += 1
            span = None
            if tokens[at] == "[":
                at += 1
                msb = number()
                expect(":")
                lsb = number()
                expect("]")
                span = (msb, lsb)
            while True:
                net = name()
                if span:
                    module.ranges[net] = span
                if word != "wire":
                    module.ports[net] = word
                if tokens[at] == ",":
                    at += 1
                    continue
                expect(";")
                break
        elif word == "assign":
            at += 1
            lhs = expression()
            expect("=")
            rhs = expression()
            expect(";")
            if len(lhs) != len(rhs):
                raise ChainError(f"{path}: assign of {len(rhs)} bits to {len(lhs)}")
            module.assigns.append((lhs, rhs))
        else:
            cell = name()
            if tokens[at] == "#":
                depth = 0
                at += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[at], 0)
                    at += 1
                    if depth == 0:
                        break
            instance = name()
            expect("(")
            pins = {}
            while tokens[at] != ")":
                expect(".")
                pin = name()
                expect("(")
                pins[pin] = expression()
                expect(")")
                if tokens[at] == ",":
                    at += 1
            expect(")")
            expect(";")
            module.instances[instance] = (cell, pins)
    return modules


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
    return [port]


def kind_of(cell):
    """What a cell is to a chain or a clock path."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if re.match(r"(BUF|HB|CKBUF)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"SDFH", base):
        return "flop_rise"
    if re.match(r"SDFL", base):
        return "flop_fall"
    if re.match(r"DLL", base):
        return "latch_low"
    if re.match(r"DHL", base):
        return "latch_high"
    if re.match(r"ICG", base):
        return "clock_gate"
    return "other"


class Level:
    """A flat level: its top module's drivers and pins, with the slice as a
    block whose pin directions come from the slice's own module."""

    def __init__(self, module, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.driver = {}
        self.loads_of = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    self.driver[bit] = ("port", bit, None)
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.driver[left] = ("assign", right, None)
        for instance, (cell, pins) in module.instances.items():
            block = self.blocks.get(cell)
            for pin, bits in pins.items():
                if block is not None:
                    if block.ports.get(pin) != "output":
                        continue
                    names = port_bits(block, pin)
                    if len(names) != len(bits):
                        raise ChainError(f"{instance}.{pin} has {len(bits)} bits, {cell} {len(names)}")
                    for pin_bit, net in zip(names, bits):
                        self._drive(net, instance, pin_bit)
                elif pin in OUTPUT_PINS:
                    for net in bits:
                        self._drive(net, instance, pin)

    def _drive(self, net, instance, pin):
        if net.startswith("const:"):
            return
        if net in self.driver:
            raise ChainError(f"net {net} has two drivers: {self.driver[net][1]} and {instance}")
        self.driver[net] = ("cell", instance, pin)

    def pin_net(self, instance, pin):
        cell, pins = self.module.instances[instance]
        block = self.blocks.get(cell)
        if block is not None:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            bus, index = (match.group(1), match.group(2)) if match else (pin, None)
            bits = pins.get(bus)
            if bits is None:
                raise ChainError(f"{instance} has no pin {bus}")
            return dict(zip(port_bits(block, bus), bits))[pin]
        bits = pins.get(pin)
        if not bits or len(bits) != 1:
            raise ChainError(f"{instance} ({cell}) has no single net on {pin}")
        return bits[0]

    def cell(self, instance):
        return self.module.instances[instance][0]

    def back_to_port(self, net, memo, through_gates=True):
        """Port that drives a net through buffers, inverters and clock gates,
        and the inversions on the way."""
        seen = []
        inversions = 0
        while True:
            if net in memo:
                port, more = memo[net]
                break
            seen.append((net, inversions))
            source = self.driver.get(net)
            if source is None:
                raise ChainError(f"net {net} has no driver")
            kind, what, pin = source
            if kind == "port":
                port, more = what, 0
                break
            if kind == "assign":
                net = what
                continue
            if len(seen) > 10000:
                raise ChainError(f"loop behind net {seen[0][0]}")
            cell = self.cell(what)
            family = kind_of(cell)
            if family == "buffer" and pin == "Y":
                net = self.pin_net(what, "A")
            elif family == "inverter" and pin == "Y":
                inversions += 1
                net = self.pin_net(what, "A")
            elif family == "clock_gate" and pin == "GCLK" and through_gates:
                net = self.pin_net(what, "CLK")
            else:
                raise ChainError(f"net {seen[0][0]} is driven through {what} ({cell}), not from a port")
        total = inversions + more
        for name, count in seen:
            memo[name] = (port, total - count)
        return port, total


# ---------------------------------------------------------------- chains

def trace(level, port_index):
    """Chain of one scan port, from scan_in to scan_out: a list of elements
    (kind, instance, cell) with kind flop, latch, buffer, inverter or slice."""
    net = f"scan_out[{port_index}]"
    if level.module.ports.get("scan_out") != "output":
        raise ChainError("the netlist has no scan_out port")
    elements = []
    while True:
        source = level.driver.get(net)
        if source is None:
            raise ChainError(f"scan_out[{port_index}]: net {net} has no driver")
        kind, what, pin = source
        if kind == "port":
            if not re.fullmatch(r"scan_in\[\d+\]", what):
                raise ChainError(f"scan_out[{port_index}] comes from port {what}")
            elements.reverse()
            return what, elements
        if kind == "assign":
            net = what
            continue
        if len(elements) > 100000:
            raise ChainError(f"scan_out[{port_index}] runs in a loop")
        cell = level.cell(what)
        if cell in level.blocks:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise ChainError(f"scan_out[{port_index}] comes from {what} pin {pin}")
            elements.append(("slice", what, cell, int(match.group(1))))
            net = level.pin_net(what, f"scan_in[{match.group(1)}]")
            continue
        family = kind_of(cell)
        if family == "buffer" and pin == "Y":
            elements.append(("buffer", what, cell))
            net = level.pin_net(what, "A")
        elif family == "inverter" and pin == "Y":
            elements.append(("inverter", what, cell))
            net = level.pin_net(what, "A")
        elif family.startswith("flop") and pin == "QN":
            elements.append(("flop", what, cell))
            net = level.pin_net(what, "SI")
        elif family.startswith("latch") and pin == "Q":
            elements.append(("latch", what, cell))
            net = level.pin_net(what, "D")
        else:
            raise ChainError(f"scan_out[{port_index}] passes through {what} ({cell}) pin {pin}, "
                             "which is no scan flop, latch, buffer or inverter")


def describe(level, ports, slice_descriptions=None):
    """Description of the chains on the given ports."""
    clock_memo = {}
    enable_memo = {}
    chains = {}
    for index, port in enumerate(ports):
        head, elements = trace(level, port)
        if head != f"scan_in[{port}]":
            raise ChainError(f"scan_out[{port}] starts at {head}, not scan_in[{port}]")
        flops = []
        latches = []
        inverters = buffers = 0
        inversions = 0
        inverted_before = []     # inversions ahead of each flop or latch
        segments = []            # [clock, edge, first flop, last flop]
        slice_part = None
        for element in elements:
            kind, instance, cell = element[:3]
            if kind == "buffer":
                buffers += 1
            elif kind == "inverter":
                inverters += 1
                inversions += 1
            elif kind == "slice":
                chain = slice_descriptions[element[3]]
                clock, clock_inversions = level.back_to_port(level.pin_net(instance, "clk"), clock_memo)
                slice_part = dict(instance=instance, chain=element[3], description=chain,
                                  clock=clock, clock_inversions=clock_inversions)
                inversions += chain["inversions"]
                flops += [f"{instance}/{name}" for name in chain["flops"]]
            elif kind in ("flop", "latch"):
                clock, clock_inversions = level.back_to_port(level.pin_net(instance, "CLK"), clock_memo)
                family = kind_of(cell)
                inverted_before.append((instance, inversions % 2))
                if kind == "flop":
                    enable, enable_inversions = level.back_to_port(level.pin_net(instance, "SE"), enable_memo)
                    if enable != "scan_en" or enable_inversions % 2:
                        raise ChainError(f"SE of {instance} comes from {'inverted ' if enable_inversions % 2 else ''}"
                                         f"{enable}, not scan_en")
                    rising = (family == "flop_rise") != bool(clock_inversions % 2)
                    edge = "rising" if rising else "falling"
                    flops.append(instance)
                    inversions += 1
                    if segments and segments[-1][0] == clock and segments[-1][1] == edge:
                        segments[-1][3] = len(flops)
                    else:
                        segments.append([clock, edge, len(flops), len(flops)])
                else:
                    low = (family == "latch_low") != bool(clock_inversions % 2)
                    latches.append(dict(instance=instance, cell=cell, clock=clock,
                                        phase="low" if low else "high", after=len(flops)))
        chains[port] = dict(port=port, index=index, flops=flops, latches=latches, buffers=buffers,
                            inverters=inverters, inversions=inversions, segments=segments,
                            inverted_before=inverted_before, slice=slice_part,
                            elements=[e[1] for e in elements if e[0] in ("flop", "latch")])
    return chains


def scan_flops(level):
    return {name for name, (cell, _) in level.module.instances.items() if kind_of(cell).startswith("flop")}


# ---------------------------------------------------------------- checks

def read_chain_file(path):
    """Chain file rows by scan port: [(instance, inverted)] from scan_in to scan_out."""
    rows = {}
    with open(path) as chain_file:
        header = chain_file.readline().split()
        if header != ["chain", "order", "instance", "inverted"]:
            raise ChainError(f"{path}: unexpected header {header}")
        for line in chain_file:
            if not line.strip():
                continue
            chain, order, instance, inverted = line.rstrip("\n").split("\t")
            rows.setdefault(int(chain), []).append((int(order), instance, int(inverted)))
    chains = {}
    for chain, elements in rows.items():
        elements.sort()
        if [order for order, _, _ in elements] != list(range(len(elements))):
            raise ChainError(f"{path}: chain {chain} has gaps in its order")
        head = re.fullmatch(r"scan_in\[(\d+)\]", elements[0][1])
        tail = re.fullmatch(r"scan_out\[(\d+)\]", elements[-1][1])
        if not head or not tail or head.group(1) != tail.group(1):
            raise ChainError(f"{path}: chain {chain} does not run from scan_in to scan_out of one port")
        chains[int(head.group(1))] = dict(chain=chain, inner=[(name, inv) for _, name, inv in elements[1:-1]],
                                          out_inverted=elements[-1][2])
    return chains


def compare_chain_file(chains, chain_file, offset=0):
    """Problems between the traced chains and the chain file."""
    problems = []
    for port, chain in sorted(chains.items()):
        row = chain_file.get(port - offset)
        if row is None:
            problems.append(f"port {port}: not in the chain file")
            continue
        names = [name for name, _ in row["inner"]]
        if names != chain["elements"]:
            first = next((i for i, (a, b) in enumerate(zip(names, chain["elements"])) if a != b),
                         min(len(names), len(chain["elements"])))
            problems.append(f"port {port}: {len(chain['elements'])} flops and latches in the netlist, "
                            f"{len(names)} in the chain file, first different at element {first + 1}")
            continue
        for (name, inverted), (_, traced) in zip(row["inner"], chain["inverted_before"]):
            if inverted != traced:
                problems.append(f"port {port}: {name} has {'odd' if traced else 'even'} inversions ahead "
                                f"in the netlist, the chain file says {'odd' if inverted else 'even'}")
                break
        if row["out_inverted"] != chain["inversions"] % 2:
            problems.append(f"port {port}: scan_out parity {chain['inversions'] % 2} in the netlist, "
                            f"{row['out_inverted']} in the chain file")
    extra = sorted(set(chain_file) - {port - offset for port in chains})
    if extra:
        problems.append(f"chain file ports {extra} are not traced")
    return problems


def read_shift(path):
    """Rows of scan_shift.py's result: port -> (expected length, measured delay,
    expected parity, measured parity, result)."""
    rows = {}
    with open(path) as result:
        header = result.readline()
        if not header.split() or header.split()[0] != "port":
            raise ChainError(f"{path}: not a scan_shift result")
        for line in result:
            words = line.split()
            if not words:
                continue
            port = int(words[0])
            length, delay, parity, measured_parity = words[-8:-4]
            rows[port] = dict(length=int(length), delay=None if delay == "-" else int(delay), compared=int(words[-4]),
                              parity=int(parity), measured_parity=None if measured_parity == "-" else int(measured_parity),
                              result=words[-1])
    return rows


def compare_shift(chains, shift):
    problems = []
    for port, chain in sorted(chains.items()):
        row = shift.get(port)
        if row is None:
            problems.append(f"port {port}: not in the shift result")
            continue
        length = len(chain["flops"])
        parity = chain["inversions"] % 2
        if row["result"] != "pass":
            problems.append(f"port {port}: the shift run failed it")
        if row["delay"] != length:
            problems.append(f"port {port}: {length} flops in the netlist, the shift run measured {row['delay']} cycles")
        if row["measured_parity"] != parity:
            problems.append(f"port {port}: {chain['inversions']} inversions in the netlist (parity {parity}), "
                            f"the shift run measured parity {row['measured_parity']}")
        if row["length"] != length or row["parity"] != parity:
            problems.append(f"port {port}: the shift run expected {row['length']} flops, parity {row['parity']}")
    extra = sorted(set(shift) - set(chains))
    if extra:
        problems.append(f"the shift result has ports {extra[:8]} that are not traced")
    return problems


# ---------------------------------------------------------------- levels

def slice_level(netlist):
    modules = read_verilog(netlist)
    if "sssp_slice" not in modules:
        raise ChainError(f"{netlist} has no module sssp_slice")
    level = Level(modules["sssp_slice"])
    chains = describe(level, range(SLICE_CHAINS))
    return level, modules["sssp_slice"], chains


def check_coverage(level, chains):
    placed = {}
    for chain in chains.values():
        for name in chain["elements"]:
            placed[name] = placed.get(name, 0) + 1
    twice = sorted(name for name, count in placed.items() if count > 1)
    outside = sorted(scan_flops(level) - set(placed))
    problems = []
    if twice:
        problems.append(f"{len(twice)} cells stand in two chains: {twice[:3]}")
    if outside:
        problems.append(f"{len(outside)} scan flops stand in no chain: {outside[:3]}")
    return problems


def analyse(level_name, netlist, chain_path, shift_path, slice_netlist=None, slice_chain_path=None):
    """Description and the list of problems of one level."""
    problems = []
    slice_lvl, slice_module, slice_chains = slice_level(slice_netlist if level_name == "tile" else netlist)
    problems += [f"slice: {p}" for p in check_coverage(slice_lvl, slice_chains)]
    slice_file = read_chain_file(slice_chain_path if level_name == "tile" else chain_path)
    problems += [f"slice: {p}" for p in compare_chain_file(slice_chains, slice_file)]
    if level_name == "slice":
        chains = slice_chains
        level = slice_lvl
    else:
        modules = read_verilog(netlist)
        if "sssp_tile" not in modules:
            raise ChainError(f"{netlist} has no module sssp_tile")
        level = Level(modules["sssp_tile"], {"sssp_slice": slice_module})
        by_index = {chain["index"]: chain for chain in slice_chains.values()}
        chains = describe(level, range(FIRST_TOP_PORT + TOP_CHAINS), by_index)
        top = {port: chain for port, chain in chains.items() if port >= FIRST_TOP_PORT}
        problems += [f"tile: {p}" for p in check_coverage(level, top)]
        problems += [f"tile: {p}" for p in compare_chain_file(top, read_chain_file(chain_path), 0)]
        for port, chain in chains.items():
            if port < FIRST_TOP_PORT:
                part = chain["slice"]
                expected = (f"g_slice[{port // SLICE_CHAINS}].u_slice", port % SLICE_CHAINS)
                if part is None or (part["instance"], part["chain"]) != expected:
                    problems.append(f"tile: port {port} does not run through chain {expected[1]} of {expected[0]}")
    if shift_path:
        problems += [f"shift: {p}" for p in compare_shift(chains, read_shift(shift_path))]
    return chains, problems


# ---------------------------------------------------------------- output

def manifest_row(views, relative):
    path = os.path.join(views, "MANIFEST")
    if not os.path.exists(path):
        return None
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words and words[0] == relative:
            return dict(zip(["file", "sha256", "bytes", "content_sha256", "run", "commit", "state"], words))
    return None


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def clock_text(segments):
    parts = []
    for clock, edge, first, last in segments:
        span = f"flop {first}" if first == last else f"flops {first} to {last}"
        parts.append(f"{clock} {edge}" + ("" if len(segments) == 1 else f" ({span})"))
    return "; ".join(parts)


def latch_text(latches):
    if not latches:
        return "none"
    return "; ".join(f"``{latch['instance']}`` ({latch['cell']}, {latch['clock']}, "
                     f"transparent {latch['phase']}) after flop {latch['after']}" for latch in latches)


def csv_cell(text):
    text = str(text)
    return '"' + text.replace('"', '""') + '"'


def table(title, header, rows, widths):
    lines = [f".. csv-table:: {title}", f"   :header: {', '.join(csv_cell(h) for h in header)}",
             f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    lines += ["   " + ", ".join(csv_cell(cell) for cell in row) for row in rows]
    return lines + [""]


def in_out(parity):
    return "inverted" if parity else "true"


def render(level_name, chains, source, shift):
    """The reStructuredText of one level."""
    lines = [f".. Generated by scripts/chain_description.py from {source['netlist']}; do not edit.",
             f"   Run again (make chains) whenever the views change.", ""]
    run = source.get("run") or "(no run named)"
    longest = max(len(chain["flops"]) for chain in chains.values())
    if level_name == "slice":
        flops = sum(len(c["flops"]) for c in chains.values())
        lines += [f"Slice chains of run ``{run}``, traced in the netlist view "
                  f"``{source['netlist']}`` (SHA-256 ``{source['sha256'][:16]}...``, commit "
                  f"``{source.get('commit', '?')}``): {len(chains)} chains, {flops:,} flops, no lockup latch. "
                  f"The longest chain has {longest} flops, so one load or unload takes {longest} shift cycles.", ""]
        rows = []
        for port, chain in sorted(chains.items()):
            rows.append([chain["index"], f"scan_in[{port}] to scan_out[{port}]", len(chain["flops"]),
                         clock_text(chain["segments"]),
                         f"``{chain['flops'][0]}``", f"``{chain['flops'][-1]}``",
                         f"{chain['inversions']} ({len(chain['flops'])} flops, {chain['inverters']} inverters)",
                         in_out(chain["inversions"] % 2), chain["buffers"], latch_text(chain["latches"])])
        lines += table("Slice scan chains, from the final netlist",
                       ["Chain", "Ports", "Length", "Clock, edge", "First flop", "Last flop", "Inversions",
                        "scan_out against scan_in", "Buffers", "Lockup latch"],
                       rows, [5, 12, 6, 8, 18, 18, 11, 8, 6, 8])
    else:
        top = {port: c for port, c in chains.items() if port >= FIRST_TOP_PORT}
        flops = sum(len(c["flops"]) for c in top.values())
        latches = sum(len(c["latches"]) for c in top.values())
        lines += [f"Tile chains of run ``{run}``, traced in the netlist view ``{source['netlist']}`` "
                  f"(SHA-256 ``{source['sha256'][:16]}...``, commit ``{source.get('commit', '?')}``) "
                  f"with the slice's ``{source['slice_netlist']}``: {len(top)} top chains of {flops:,} flops and "
                  f"{latches} lockup latch{'es' if latches != 1 else ''}, and the {len(chains) - len(top)} slice "
                  f"chains on ports 0 to {FIRST_TOP_PORT - 1}. The longest chain has {longest} flops, so one "
                  f"load or unload of the tile takes {longest} shift cycles.", ""]
        rows = []
        for port, chain in sorted(top.items()):
            rows.append([chain["index"] - FIRST_TOP_PORT, f"scan_in[{port}] to scan_out[{port}]",
                         len(chain["flops"]), clock_text(chain["segments"]),
                         f"``{chain['flops'][0]}``", f"``{chain['flops'][-1]}``",
                         f"{chain['inversions']} ({len(chain['flops'])} flops, {chain['inverters']} inverters)",
                         in_out(chain["inversions"] % 2), chain["buffers"], latch_text(chain["latches"])])
        lines += table("Top scan chains of the tile, from the final netlist",
                       ["Chain", "Ports", "Length", "Clock, edge", "First flop", "Last flop", "Inversions",
                        "scan_out against scan_in", "Buffers", "Lockup latch"],
                       rows, [5, 12, 6, 14, 18, 18, 11, 8, 6, 14])
        rows = []
        for port, chain in sorted(chains.items()):
            if port >= FIRST_TOP_PORT:
                continue
            part = chain["slice"]
            inner = part["description"]
            tile_inverters = chain["inverters"]
            edge = "rising" if part["clock_inversions"] % 2 == 0 else "falling"
            rows.append([port, part["instance"].split(".")[0].replace("g_slice[", "").rstrip("]"), part["chain"],
                         len(chain["flops"]), f"{part['clock']} {edge}",
                         f"{chain['inversions']} ({inner['inversions']} in the slice, {tile_inverters} inverters in the tile)",
                         in_out(chain["inversions"] % 2), chain["buffers"]])
        lines += table("Slice chains through the tile's ports (port 16k+j is chain j of slice k)",
                       ["Port", "Slice", "Slice chain", "Length", "Clock, edge at the tile",
                        "Inversions", "scan_out against scan_in", "Buffers in the tile"],
                       rows, [6, 6, 6, 6, 12, 24, 10, 8])
    text = (f"Every chain's elements, their order and the inversions ahead of each agree with the chain "
            f"file ``{source['chains']}``")
    if shift:
        cycles = {row["compared"] + row["length"] for row in shift.values()}
        passed = sum(row["result"] == "pass" for row in shift.values())
        text += (f", and every length and inversion count with what the gate-level shift run "
                 f"(``scripts/scan_shift.sh {level_name}``) measured: {passed} of {len(shift)} chains pass in "
                 f"{', '.join(f'{c:,}' for c in sorted(cycles))} cycles")
    else:
        text += "; they were not checked against a gate-level shift run"
    lines += [text + ".", ""]
    return "\n".join(lines)


# ---------------------------------------------------------------- selftest

SELFTEST = "tests/cases/chains_selftest"


def selftest(root):
    """The small netlist passes; each broken copy must fail with the problem named."""
    base = os.path.join(root, SELFTEST)
    netlist = read_text(base + ".v")
    cases = [
        ("clean", None, None),
        ("one flop taken out of chain 1", lambda text: text.replace(".SI(n_b1)", ".SI(n_b0)"),
         "port 1: 2 flops and latches in the netlist, 3 in the chain file"),
        ("an inverter put into chain 0", lambda text: text.replace(
            " DLLx1_ASAP7_75t_L lockup (.CLK(ring_clk),\n    .D(n_a0),",
            " INVx1_ASAP7_75t_R extra (.A(n_a0),\n    .Y(n_x));\n DLLx1_ASAP7_75t_L lockup (.CLK(ring_clk),\n    .D(n_x),"),
         "port 0: scan_out parity 0 in the netlist, 1 in the chain file"),
        ("SE on test_mode", lambda text: text.replace(".SE(se_buf),\n    .SI(n_b1)", ".SE(test_mode),\n    .SI(n_b1)"),
         "SE of b2 comes from test_mode, not scan_en"),
        ("a chain cut by a gate", lambda text: text.replace(".SI(n_b0)", ".SI(n_cut)").replace(
            "endmodule", " AND2x2_ASAP7_75t_L cut (.A(n_b0),\n    .B(scan_en),\n    .Y(n_cut));\nendmodule"),
         "passes through cut (AND2x2_ASAP7_75t_L)"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, change, wanted in cases:
            path = os.path.join(folder, "case.v")
            open(path, "w").write(change(netlist) if change else netlist)
            try:
                chains, problems = analyse_selftest(path, base)
            except ChainError as error:
                chains, problems = None, [str(error)]
            if wanted is None:
                good = not problems and chains is not None and _selftest_expected(chains)
            else:
                good = any(wanted in problem for problem in problems)
            print(f"selftest {name}: {'as it should' if good else 'WRONG'}"
                  + ("" if wanted is None else f" ({'; '.join(problems) or 'no problem found'})"))
            failures += not good
        # a shift result that disagrees on one length
        shift = re.sub(r"^(\s*1\s+slice 1\s+3\s+)3", r"\g<1>4", read_text(base + "_shift.txt"), flags=re.M)
        path = os.path.join(folder, "shift.txt")
        open(path, "w").write(shift)
        _, problems = analyse_selftest(base + ".v", base, path)
        good = any("port 1: 3 flops in the netlist, the shift run measured 4 cycles" in p for p in problems)
        print(f"selftest shift run measured another length: {'as it should' if good else 'WRONG'} ({'; '.join(problems)})")
        failures += not good
    print("CHAIN DESCRIPTION SELFTEST " + ("PASS" if not failures else "FAIL"))
    return 1 if failures else 0


def analyse_selftest(netlist, base, shift=None):
    """The selftest netlist as a slice of two chains."""
    modules = read_verilog(netlist)
    level = Level(modules["selftest"])
    chains = describe(level, range(2))
    problems = check_coverage(level, chains)
    problems += compare_chain_file(chains, read_chain_file(base + "_chains.tsv"))
    problems += compare_shift(chains, read_shift(shift or base + "_shift.txt"))
    return chains, problems


def _selftest_expected(chains):
    zero, one = chains[0], chains[1]
    return (len(zero["flops"]) == 2 and zero["inverters"] == 1 and zero["inversions"] == 3
            and zero["latches"][0]["after"] == 1 and zero["latches"][0]["phase"] == "low"
            and [s[0] for s in zero["segments"]] == ["ring_clk", "clk"]
            and zero["segments"][1][1] == "falling" and zero["buffers"] == 1
            and len(one["flops"]) == 3 and one["inversions"] == 3)


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", nargs="?", choices=["slice", "tile"])
    parser.add_argument("--views", default="views", help="committed views folder, with MANIFEST")
    parser.add_argument("--netlist", help="netlist of the level (default: the view)")
    parser.add_argument("--chains", help="chain file of the level (default: the view)")
    parser.add_argument("--slice-netlist", help="slice netlist, for the tile (default: the view)")
    parser.add_argument("--slice-chains", help="slice chain file, for the tile (default: the view)")
    parser.add_argument("--shift", help="result.txt of scripts/scan_shift.sh for this level")
    parser.add_argument("--run", help="run name (default: from views/MANIFEST)")
    parser.add_argument("--output", help="reStructuredText file to write")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if args.selftest:
        return selftest(root)
    if not args.level:
        parser.error("give slice or tile, or --selftest")

    def view(level, name):
        return os.path.join(args.views, level, f"sssp_{level}{name}")

    def built(level):
        return os.path.join("build", level, "views", f"sssp_{level}.v.gz")

    netlist = args.netlist or built(args.level)
    chain_path = args.chains or view(args.level, "_chains.tsv")
    slice_netlist = args.slice_netlist or built("slice")
    slice_chains = args.slice_chains or view("slice", "_chains.tsv")
    if not args.shift:
        print("chain_description: no --shift result given, so the lengths are not checked against a shift run",
              file=sys.stderr)
    try:
        chains, problems = analyse(args.level, netlist, chain_path, args.shift, slice_netlist, slice_chains)
    except (ChainError, OSError) as error:
        print(f"chain_description: {error}", file=sys.stderr)
        return 1

    source = dict(netlist=netlist, chains=chain_path, sha256=sha256(netlist), slice_netlist=slice_netlist)
    # the netlist is not committed, so its manifest row is found by name
    row = manifest_row(args.views, f"{args.level}/{os.path.basename(netlist)}")
    if row:
        if row["sha256"] != source["sha256"]:
            problems.append(f"{netlist} is not the file that views/MANIFEST lists")
        source.update(run=row["run"], commit=row["commit"])
    else:
        problems.append(f"views/MANIFEST has no row for {args.level}/{os.path.basename(netlist)}")
    if args.run:
        source["run"] = args.run

    top = {p: c for p, c in chains.items() if args.level == "slice" or p >= FIRST_TOP_PORT}
    for port, chain in sorted(top.items()):
        latches = ", ".join(f"{l['instance']} after flop {l['after']}" for l in chain["latches"]) or "no latch"
        print(f"port {port:3}: {len(chain['flops']):4} flops, {chain['inversions']:4} inversions, "
              f"{chain['buffers']} buffers, {clock_text(chain['segments'])}, {latches}")
    if args.level == "tile":
        print(f"ports 0 to {FIRST_TOP_PORT - 1}: slice chains, "
              f"{min(len(c['flops']) for p, c in chains.items() if p < FIRST_TOP_PORT)} to "
              f"{max(len(c['flops']) for p, c in chains.items() if p < FIRST_TOP_PORT)} flops")
    for problem in problems:
        print(f"chain_description: {problem}", file=sys.stderr)
    if problems:
        print(f"CHAIN DESCRIPTION FAIL ({args.level}): {len(problems)} problems", file=sys.stderr)
        return 1
    if args.output:
        shift = read_shift(args.shift) if args.shift else None
        open(args.output, "w").write(render(args.level, chains, source, shift))
        print(f"chain_description: wrote {args.output}")
    print(f"CHAIN DESCRIPTION PASS ({args.level}, {len(chains)} chains"
          + (", checked against the shift run" if args.shift else "") + ")")
    return 0


if __name__ == "__main__":
    sys.exit(main())
