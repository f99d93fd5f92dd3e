#!/usr/bin/env python3
"""Clock skew with the common path credited, from a clock tree that flat timing writes

The design review's R9 budgets the derate on the clock path that two far
sinks do not share: skew between a late sink a and an early sink b is
late(a) - early(b) less the derate's spread on their common path, which is
late(c) - early(c) at the last driver pin c that both clock paths pass
(common path pessimism removal). scripts/flat_timing.tcl writes the tree:

    node NAME PARENT LATE EARLY    a clock-network driver pin; PARENT is the
                                   driver of its cell's clock input, or -
    sink NAME NODE LATE EARLY      a register or SRAM clock pin and its driver

with times in ps. This prints the worst pair over every two sinks, each
line "figure NAME VALUE" or "pair ...".

usage: clock_skew.py TREE
       clock_skew.py --selftest
"""

import random
import sys


class TreeError(Exception):
    pass


def read_tree(lines):
    nodes = {}
    sinks = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 5 or fields[0] not in ("node", "sink"):
            raise TreeError(f"line {number}: want 'node|sink NAME PARENT LATE EARLY', got '{line.strip()}'")
        kind, name, parent, late, early = fields
        try:
            late, early = float(late), float(early)
        except ValueError:
            raise TreeError(f"line {number}: times '{fields[3]}' '{fields[4]}' are not numbers")
        if late < early:
            raise TreeError(f"line {number}: late {late} before early {early} at {name}")
        if kind == "node":
            if name in nodes:
                raise TreeError(f"line {number}: node {name} twice")
            nodes[name] = (None if parent == "-" else parent, late, early)
        else:
            sinks.append((name, parent, late, early))
    if not sinks:
        raise TreeError("no sink")
    for name, (parent, _, _) in nodes.items():
        if parent is not None and parent not in nodes:
            raise TreeError(f"node {name}: parent {parent} is not a node")
    for name, node, _, _ in sinks:
        if node not in nodes:
            raise TreeError(f"sink {name}: driver {node} is not a node")
    roots = [name for name, (parent, _, _) in nodes.items() if parent is None]
    if len(roots) != 1:
        raise TreeError(f"{len(roots)} roots ({roots[:3]}), not one")
    # every node must reach the root without a cycle
    depth = {roots[0]: 0}
    for name in nodes:
        path = []
        current = name
        while current not in depth:
            if current in path:
                raise TreeError(f"cycle through {current}")
            path.append(current)
            current = nodes[current][0]
        for step, item in enumerate(reversed(path), 1):
            depth[item] = depth[current] + step
    return nodes, sinks, depth


def worst_pair(nodes, sinks, depth):
    """The pair with the largest credited skew: (skew, late sink, early sink, common node)"""
    children = {name: [] for name in nodes}
    direct = {name: [] for name in nodes}
    for name, (parent, _, _) in nodes.items():
        if parent is not None:
            children[parent].append(name)
    for sink in sinks:
        direct[sink[1]].append(sink)
    best = None
    summary = {}  # node -> (max late, its sink, min early, its sink)
    for name in sorted(nodes, key=lambda item: -depth[item]):
        groups = [summary[child] for child in children[name] if summary.get(child)]
        groups += [(sink[2], sink, sink[3], sink) for sink in direct[name]]
        if not groups:
            summary[name] = None
            continue
        by_late = sorted(range(len(groups)), key=lambda index: -groups[index][0])[:2]
        by_early = sorted(range(len(groups)), key=lambda index: groups[index][2])[:2]
        _, late, early = nodes[name]
        credit = late - early
        for i in by_late:
            for j in by_early:
                if i == j:
                    continue
                skew = groups[i][0] - groups[j][2] - credit
                if best is None or skew > best[0]:
                    best = (skew, groups[i][1], groups[j][3], name)
        top = groups[by_late[0]]
        bottom = groups[by_early[0]]
        summary[name] = (top[0], top[1], bottom[2], bottom[3])
    return best


def report(path):
    with open(path) as text:
        nodes, sinks, depth = read_tree(text)
    skew, late_sink, early_sink, common = worst_pair(nodes, sinks, depth)
    late = max(sinks, key=lambda sink: sink[2])
    early = min(sinks, key=lambda sink: sink[3])
    print(f"clock tree: {len(nodes)} driver pins, {len(sinks)} sinks")
    print(f"pair late {late_sink[0]} {late_sink[2]:.1f} ps, early {early_sink[0]} {early_sink[3]:.1f} ps, "
          f"common {common} (credit {nodes[common][1] - nodes[common][2]:.1f} ps)")
    print(f"figure skew_common {skew:.1f}")
    print(f"figure skew_whole {late[2] - early[3]:.1f}")
    return 0


def brute_force(nodes, sinks):
    def chain(node):
        out = []
        while node is not None:
            out.append(node)
            node = nodes[node][0]
        return out

    best = None
    for a in sinks:
        up = chain(a[1])
        for b in sinks:
            if a is b:
                continue
            ancestors = set(chain(b[1]))
            common = next(node for node in up if node in ancestors)
            skew = a[2] - b[3] - (nodes[common][1] - nodes[common][2])
            if best is None or skew > best:
                best = skew
    return best


def selftest():
    """The credited worst pair must equal a search over every pair on random trees, and a broken tree must fail."""
    failures = 0
    generator = random.Random(7)
    for trial in range(200):
        count = generator.randint(1, 12)
        nodes = {"n0": (None, 30.0, 27.0)}
        for index in range(1, count):
            parent = f"n{generator.randrange(index)}"
            base = nodes[parent][1] + generator.uniform(5, 60)
            nodes[f"n{index}"] = (parent, base, base * 0.9)
        sinks = []
        for index in range(generator.randint(2, 20)):
            node = generator.choice(list(nodes))
            late = nodes[node][1] + generator.uniform(1, 40)
            sinks.append((f"s{index}", node, late, late * generator.uniform(0.85, 0.95)))
        lines = [f"node {name} {parent or '-'} {late} {early}" for name, (parent, late, early) in nodes.items()]
        lines += [f"sink {name} {node} {late} {early}" for name, node, late, early in sinks]
        read = read_tree(lines)
        got = worst_pair(*read)[0]
        want = brute_force(read[0], read[1])
        if abs(got - want) > 1e-9:
            print(f"selftest: FAIL: trial {trial}: worst pair {got:.3f} ps, every pair {want:.3f} ps")
            failures += 1
    # a shared trunk is credited: two sinks behind one long common path
    lines = ["node root - 10 9", "node trunk root 410 370", "node a trunk 500 450", "node b trunk 480 430",
             "sink fa a 520 470", "sink fb b 490 440"]
    got = worst_pair(*read_tree(lines))[0]
    if abs(got - (520 - 440 - 40)) > 1e-9:
        print(f"selftest: FAIL: shared trunk: {got:.1f} ps, want 40.0 ps")
        failures += 1
    broken = {
        "missing parent": ["node root - 10 9", "node a nowhere 20 18", "sink s a 30 27"],
        "two roots": ["node root - 10 9", "node other - 20 18", "sink s root 30 27", "sink t other 30 27"],
        "cycle": ["node root - 10 9", "node a b 20 18", "node b a 20 18", "sink s root 30 27"],
        "late before early": ["node root - 10 9", "sink s root 20 27"],
        "unparsed line": ["node root - 10 9", "sink s root 30"],
        "no sink": ["node root - 10 9"],
    }
    for name, lines in broken.items():
        try:
            read_tree(lines)
        except TreeError as error:
            print(f"selftest: {name} refused: {error}")
            continue
        print(f"selftest: FAIL: {name} was read")
        failures += 1
    print("selftest: PASS" if failures == 0 else f"selftest: {failures} failures")
    return 1 if failures else 0


def main(argv):
    if argv == ["--selftest"]:
        return selftest()
    if len(argv) != 1:
        sys.exit(__doc__)
    try:
        return report(argv[0])
    except (OSError, TreeError) as error:
        print(f"clock_skew: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
