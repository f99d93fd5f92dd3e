#!/usr/bin/env python3
"""Pattern, chain break and trace check for the gate-level scan shift.

Used by scripts/scan_shift.sh. The chain files are the build's
build/<level>/scan/chains.tsv, read as described in the test document.
"""

import argparse
import random
import re
import sys

SEED = 0x5CA9
MARGIN = 256
SLICES = 8
SLICE_CHAINS = 16


def read_chains(path):
    """Chains of one chain file by scan port, with their flops and latches.

    A flop inverts, so the inverted column toggles after it. An element after
    which it does not toggle is a lockup latch.
    """
    rows = {}
    with open(path) as chain_file:
        header = chain_file.readline().split()
        if header != ["chain", "order", "instance", "inverted"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in chain_file:
            chain, order, instance, inverted = line.split("\t")
            rows.setdefault(int(chain), []).append((int(order), instance, int(inverted)))

    chains = {}
    for chain, elements in sorted(rows.items()):
        elements.sort()
        first, last = elements[0], elements[-1]
        head = re.fullmatch(r"scan_in\[(\d+)\]", first[1])
        tail = re.fullmatch(r"scan_out\[(\d+)\]", last[1])
        if not head or not tail or head.group(1) != tail.group(1):
            sys.exit(f"{path}: chain {chain} does not run from scan_in to scan_out of one port")
        if [order for order, _, _ in elements] != list(range(len(elements))):
            sys.exit(f"{path}: chain {chain} has gaps in its order")

        flops = []
        latches = []
        for (_, instance, inverted), (_, _, following) in zip(elements[1:-1], elements[2:]):
            if following != inverted:
                flops.append(instance)
            else:
                latches.append(instance)
        parity = last[2]
        if parity != len(flops) % 2:
            sys.exit(f"{path}: chain {chain} has {len(flops)} flops but parity {parity}")
        chains[int(head.group(1))] = {
            "chain": chain,
            "flops": flops,
            "latches": latches,
            "parity": parity,
        }
    return chains


def level_ports(level, slice_file, tile_file):
    """Expected chain of every scan port of the level, with its source."""
    slice_chains = read_chains(slice_file)
    if level == "slice":
        return {port: dict(chain, owner="slice") for port, chain in slice_chains.items()}
    ports = {}
    for k in range(SLICES):
        for port, chain in slice_chains.items():
            ports[SLICE_CHAINS * k + port] = dict(chain, owner=f"slice {k}")
    for port, chain in read_chains(tile_file).items():
        ports[port] = dict(chain, owner="top")
    return ports


def width_of(level):
    return SLICE_CHAINS if level == "slice" else SLICES * SLICE_CHAINS + 8


def command_pattern(args):
    ports = level_ports(args.level, args.slice_chains, args.tile_chains)
    width = width_of(args.level)
    cycles = max(len(chain["flops"]) for chain in ports.values()) + MARGIN
    generator = random.Random(SEED)
    with open(args.pattern, "w") as pattern:
        for _ in range(cycles):
            pattern.write(f"{generator.getrandbits(width):0{(width + 3) // 4}x}\n")
    print(cycles)


def command_break(args):
    """Copy of the netlist with the SI pin of one flop tied to 0."""
    ports = level_ports(args.level, args.slice_chains, args.tile_chains)
    flops = ports[args.port]["flops"]
    victim = flops[len(flops) // 2]
    text = open(args.netlist).read()
    start = None
    for name in ("\\" + victim + " ", victim + " "):
        match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
        if match:
            start = match.end()
            break
    if start is None:
        sys.exit(f"{victim} not found in {args.netlist}")
    end = text.index(");", start)
    instance, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{victim} has no SI pin")
    open(args.output, "w").write(text[:start] + instance + text[end:])
    print(f"port {args.port}: SI of {victim} tied to 0, flop {len(flops) // 2 + 1} of {len(flops)}")


def command_models(args):
    """Cell models from yosys, with a clock buffer of its own in every flop.

    Icarus compares every clock event with the others on the same net, which
    takes time with the square of the flops on one undivided clock net (a
    netlist without a clock tree, read as the tile and its eight slices). The
    buffer puts each flop's event on a net of its own.
    """
    text = open(args.cells).read()
    blocks = []
    for block in re.split(r"(?=^module )", text, flags=re.MULTILINE):
        if re.search(r"@\((pos|neg)edge CLK", block):
            block = block.replace("  wire CLK;\n",
                                  "  wire CLK;\n  wire clock;\n  assign clock = CLK;\n", 1)
            block = re.sub(r"@\((pos|neg)edge CLK", r"@(\1edge clock", block)
        blocks.append(block)
    with open(args.output, "w") as output:
        output.write("// ASAP7 cell models from the TT Liberty files, written by scripts/scan_shift.sh\n")
        output.write("".join(blocks))


def command_stubs(args):
    """Empty modules for the physical-only cells (taps, fillers), which have no
    Liberty view. Any other cell without a model is an error."""
    defined = set()
    for path in args.models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.MULTILINE))
    empty = set()
    used = set()
    for path in args.netlists:
        text = open(path).read()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
        for cell, ports in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((\s*\))?", text, re.MULTILINE):
            used.add(cell)
            if ports:
                empty.add(cell)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    missing = sorted(used - defined - keywords)
    unconnected = [cell for cell in missing if cell not in empty]
    if unconnected:
        sys.exit(f"no model for {' '.join(unconnected)}")
    with open(args.output, "w") as output:
        output.write("// Physical-only cells, written by scripts/scan_shift.py stubs\n")
        for cell in missing:
            output.write(f"module {cell};\nendmodule\n")
    print(f"{len(missing)} physical-only cells: {' '.join(missing)}")


def bit_streams(lines, width):
    """Per port, the bits and the known mask as integers, bit c for cycle c."""
    values = [0] * width
    known = [0] * width
    for cycle, line in enumerate(lines):
        line = line.strip()
        if len(line) != width:
            sys.exit(f"trace line {cycle + 1} has {len(line)} bits, not {width}")
        for position, character in enumerate(line):
            port = width - 1 - position
            if character == "1":
                values[port] |= 1 << cycle
            if character in "01":
                known[port] |= 1 << cycle
    return values, known


def measure(stream_in, stream_out, known, cycles):
    """Smallest delay and parity that explain every known output bit after it."""
    everything = (1 << cycles) - 1
    for delay in range(1, cycles - 63):
        compared = everything & ~((1 << delay) - 1)
        if known & compared != compared:
            continue
        shifted = (stream_in << delay) & everything
        for parity in (0, 1):
            expected = shifted ^ (everything if parity else 0)
            if (expected ^ stream_out) & compared == 0:
                return delay, parity
    return None, None


def command_check(args):
    ports = level_ports(args.level, args.slice_chains, args.tile_chains)
    width = width_of(args.level)
    if sorted(ports) != list(range(width)):
        sys.exit(f"chain files give ports {sorted(ports)}, not 0 to {width - 1}")
    with open(args.pattern) as pattern:
        stimulus = [int(line, 16) for line in pattern if line.strip()]
    with open(args.trace) as trace:
        lines = [line for line in trace if line.strip()]
    cycles = len(lines)
    if cycles != len(stimulus):
        sys.exit(f"trace has {cycles} cycles, pattern {len(stimulus)}")
    stream_out, known = bit_streams(lines, width)
    everything = (1 << cycles) - 1

    failed = []
    report = [f"{'port':>4}  {'chain':<12} {'length':>6} {'measured':>8} {'parity':>6} "
              f"{'measured':>8} {'compared':>8} {'unknown':>7} {'wrong':>5}  result"]
    for port in range(width):
        chain = ports[port]
        length = len(chain["flops"])
        parity = chain["parity"]
        stream_in = 0
        for cycle, word in enumerate(stimulus):
            stream_in |= ((word >> port) & 1) << cycle

        compared = everything & ~((1 << length) - 1)
        expected = ((stream_in << length) & everything) ^ (everything if parity else 0)
        unknown = bin(compared & ~known[port]).count("1")
        wrong = bin(compared & known[port] & (expected ^ stream_out[port])).count("1")
        delay, measured_parity = measure(stream_in, stream_out[port], known[port], cycles)
        passed = (cycles - length >= 64 and unknown == 0 and wrong == 0
                  and delay == length and measured_parity == parity)
        if not passed:
            failed.append(port)
        name = f"{chain['owner']} {chain['chain']}"
        if delay is None:
            delay = measured_parity = "-"
        report.append(f"{port:>4}  {name:<12} {length:>6} {delay:>8} {parity:>6} "
                      f"{measured_parity:>8} {cycles - length:>8} {unknown:>7} {wrong:>5}  "
                      f"{'pass' if passed else 'FAIL'}")

    with open(args.report, "w") as output:
        output.write("\n".join(report) + "\n")
    with open(args.failed, "w") as output:
        output.write("".join(f"{port}\n" for port in failed))
    for line in report:
        if args.verbose or line.endswith("FAIL") or line is report[0]:
            print(line)
    print(f"{width - len(failed)} of {width} chains shifted as their chain files say, "
          f"{cycles} cycles")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-chains", default="build/slice/scan/chains.tsv")
    parser.add_argument("--tile-chains", default="build/tile/scan/chains.tsv")
    commands = parser.add_subparsers(dest="command", required=True)

    pattern = commands.add_parser("pattern", help="write the scan_in pattern, print its cycles")
    pattern.add_argument("level", choices=["slice", "tile"])
    pattern.add_argument("pattern")

    breaker = commands.add_parser("break", help="copy a netlist with one chain broken")
    breaker.add_argument("level", choices=["slice", "tile"])
    breaker.add_argument("port", type=int)
    breaker.add_argument("netlist")
    breaker.add_argument("output")

    check = commands.add_parser("check", help="compare the scan_out trace with the chain files")
    check.add_argument("level", choices=["slice", "tile"])
    check.add_argument("pattern")
    check.add_argument("trace")
    check.add_argument("report")
    check.add_argument("failed")
    check.add_argument("--verbose", action="store_true")

    models = commands.add_parser("models", help="cell models with a clock buffer per flop")
    models.add_argument("cells")
    models.add_argument("output")

    stubs = commands.add_parser("stubs", help="empty modules for cells without a model")
    stubs.add_argument("output")
    stubs.add_argument("--netlists", nargs="+", required=True)
    stubs.add_argument("--models", nargs="+", required=True)

    args = parser.parse_args()
    if args.command == "pattern":
        command_pattern(args)
    elif args.command == "break":
        command_break(args)
    elif args.command == "stubs":
        command_stubs(args)
    elif args.command == "models":
        command_models(args)
    else:
        sys.exit(command_check(args))


if __name__ == "__main__":
    main()
