"""Names of the regular nets that have routed wires on one layer of a DEF.

Usage: nets_on_layer.py DEF LAYER; prints the names, one per line.
"""
import re
import sys


def main(path, layer):
    on_layer = re.compile(r"(?:ROUTED|NEW)\s+%s\b" % re.escape(layer))
    names = []
    inside = False
    name = None
    text = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None and on_layer.search(" ".join(text)):
                    names.append(name)
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
    if name is not None and on_layer.search(" ".join(text)):
        names.append(name)
    if not inside:
        sys.exit("%s: no NETS section" % path)
    print("\n".join(names))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
