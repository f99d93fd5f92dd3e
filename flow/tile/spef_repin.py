"""Copies a SPEF with pins moved from one instance to another.

The tile's patch stage (flow/tile/eco_patch.tcl) adds and removes clock
delay buffers on the routed tile and then times it on the routed tile's
extracted parasitics. Where a buffer takes over a pin of a routed net, the
net's section in the SPEF still names the old pin, and the timer then finds
no driver or load node there and times the net as an ideal wire. This copy
names the new pin at the old pin's node instead; the new cell stands within
a few micrometres of the old one, so the net's wiring stays as extracted.

usage: spef_repin.py IN OUT MAP

MAP has one move a line: NET OLD_PIN NEW_PIN NEW_MASTER, with pins written
as INSTANCE:PIN. Every move must find its net and its old pin, or the
script fails.
"""

import sys


def main(source, target, map_file):
    moves = {}
    with open(map_file) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit(f"spef_repin: {map_file} line {number}: want 4 fields, got {len(fields)}")
            net, old, new, master = fields
            moves.setdefault(net, []).append([old, new, master, 0])
    ids = {}
    names = {}
    section = None
    current = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                name = ids.get(fields[1], fields[1])
                current = moves.get(name)
            elif line.startswith("*END"):
                current = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    ids[fields[0]] = fields[1].replace("\\", "")
                    names[fields[1].replace("\\", "")] = fields[0]
            if current is not None and not line.startswith("*D_NET"):
                fields = line.split()
                changed = False
                for move in current:
                    old, new, master = move[:3]
                    instance, pin = old.rsplit(":", 1)
                    forms = {old, f"{names.get(instance, instance)}:{pin}"}
                    for index, field in enumerate(fields):
                        if field in forms:
                            fields[index] = new
                            move[3] += 1
                            changed = True
                            if line.startswith("*I") and index + 3 < len(fields) and fields[index + 2] == "*D":
                                fields[index + 3] = master
                if changed:
                    line = " ".join(fields) + "\n"
            out.write(line)
    missing = [f"{net} {move[0]}" for net, items in moves.items() for move in items if move[3] == 0]
    if missing:
        sys.exit(f"spef_repin: {len(missing)} moves found no pin: {missing[:10]}")
    count = sum(len(items) for items in moves.values())
    print(f"spef_repin: {count} pins moved on {len(moves)} nets into {target}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
