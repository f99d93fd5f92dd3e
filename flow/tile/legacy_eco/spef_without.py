"""Copies a SPEF without the named nets' sections.

The tile's timing ECO (flow/tile/eco.tcl) reads its extracted parasitics
again after it has changed some nets. A changed net's old section would put
the timer's pins where the net's old pins were, so those nets are left out
and keep the placement estimate that the ECO made before reading the copy.

usage: spef_without.py IN OUT NETS  (NETS: one net name a line)
"""

import sys


def main(source, target, names_file):
    with open(names_file) as text:
        drop = {line.strip().replace("\\", "") for line in text if line.strip()}
    ids = {}
    dropped = 0
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        section = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                name = ids.get(fields[1], fields[1])
                skipping = name in drop
                if skipping:
                    dropped += 1
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    ids[fields[0]] = fields[1].replace("\\", "")
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    # New nets are not in the SPEF, so fewer sections than names is normal.
    print(f"spef_without: {dropped} of {len(drop)} named nets left out of {target}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
