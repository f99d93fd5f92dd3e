"""Free M7 tracks for nets that cross a slice straight.

Usage: m7_columns.py DEF REQUESTS CLEARANCE WINDOW GCELL [SPANS]

DEF is the routed tile as written in the session. REQUESTS has one line a
net: its name and its two pins' places, x1 y1 x2 y2, in database units.
CLEARANCE is the free room that the net's wire needs on each side from any
other M7 shape, WINDOW how far from its pins' mean x a track may lie, and
GCELL the global-route cell's size, all in database units. SPANS, when
given, is a comma-separated list of x0:x1 ranges in database units, and a
track's wire must then lie wholly inside one of them.

For each net, in the order given, the script picks the M7 track nearest its
pins' mean x whose wire, from the lower pin's y to the upper pin's y, stands
CLEARANCE or more from every M7 shape in the DEF (supply straps, other
nets' wires, patches and via pads) and from the tracks already picked, and
that lies in a global-route column at least two columns from those of the
nets already picked. Prints one line a net: its name, the track's x and the
column's index, or its name and two dashes when it has no such track. Stops
with an error on a DEF line of the NETS or SPECIALNETS sections that it
can't read.

The supply nets' via arrays (generated vias, named via*) are not read: each
stands where an M7 strap crosses another layer's strap or pin, inside the M7
strap's width.
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def m7_tracks(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
            if match:
                return tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    sys.exit("%s: no M7 tracks in x" % path)


# Tech vias with an M7 shape: the M6-M7 and M7-M8 cuts' pads, taken as
# 0.064 by 0.160 um about the via's point in database units (larger than
# either pad).
TECH_VIA_PAD = (32, 80)


def m7_shapes(path, skip):
    """M7 rectangles (x0, x1, y0, y1) of the DEF's nets and supply nets."""
    shapes = []
    section = None
    record = []

    def take(text):
        if not text:
            return
        body = " ".join(text)
        head = body.split()[1]
        if head in skip:
            return
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", body)[1:]:
            part = part.strip()
            match = re.match(r"(\w+)\s*(\d+)?\s*(.*)", part, re.S)
            if not match:
                continue
            layer, width, rest = match.groups()
            rest = re.sub(r"\+ SHAPE \w+|\+ MASK \d+|MASK \d+|\+ STYLE \d+|TAPERRULE \S+|TAPER", "", rest)
            rest = re.split(r"[+;]", rest)[0]
            if section == "S" and width is None and layer.startswith("M"):
                sys.exit("%s: supply wire without a width: %s" % (path, part[:80]))
            half = int(width) // 2 if width and int(width) > 0 else 16
            points = []
            last = [None, None]
            for x, y in POINT.findall(rest):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = [x, y]
            after = POINT.sub(" ", rest)
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            via = re.findall(r"\b([A-Za-z]\w*)\b", re.sub(r"RECT.*", "", after))
            via = [name for name in via if name not in ("VIRTUAL",)]
            if layer == "M7" and rect and points:
                x, y = points[0]
                dx0, dy0, dx1, dy1 = (int(value) for value in rect.groups())
                shapes.append((x + dx0, x + dx1, y + dy0, y + dy1))
                continue
            if layer == "M7" and len(points) >= 2:
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    shapes.append((min(xa, xb) - half, max(xa, xb) + half,
                                   min(ya, yb) - half, max(ya, yb) + half))
            if via and points:
                name = via[-1]
                x, y = points[-1]
                if re.fullmatch(r"VIA(67|78)\w*", name):
                    px, py = TECH_VIA_PAD
                    shapes.append((x - px, x + px, y - py, y + py))
                elif not re.fullmatch(r"VIA\d\d\w*|via\w+", name):
                    sys.exit("%s: can't read the via or shape '%s' in %s" % (path, name, part[:80]))

    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                section = "S"
                continue
            if line.startswith("NETS"):
                section = "N"
                continue
            if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
                take(record)
                record = []
                if section == "N":
                    break
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                take(record)
                record = [stripped]
            else:
                record.append(stripped)
    if section != "N":
        sys.exit("%s: no NETS section" % path)
    return shapes


def read_spans(text):
    spans = []
    for item in text.split(","):
        match = re.fullmatch(r"(-?\d+):(-?\d+)", item.strip())
        if not match or int(match.group(1)) >= int(match.group(2)):
            sys.exit("can't read the span '%s'" % item)
        spans.append((int(match.group(1)), int(match.group(2))))
    return spans


def main(path, requests, clearance, window, gcell, spans=None):
    clearance, window, gcell = int(clearance), int(window), int(gcell)
    spans = read_spans(spans) if spans is not None else None
    nets = []
    with open(requests) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit("%s: can't read '%s'" % (requests, line.strip()))
            nets.append((fields[0], [int(value) for value in fields[1:]]))
    origin, count, step = m7_tracks(path)
    shapes = m7_shapes(path, {name for name, _ in nets})
    picked = []
    for name, (x1, y1, x2, y2) in nets:
        low, high = min(y1, y2), max(y1, y2)
        near = [s for s in shapes if s[3] >= low - clearance and s[2] <= high + clearance]
        centre = (x1 + x2) / 2.0
        first = max(0, int((centre - window - origin) // step))
        last = min(count - 1, int((centre + window - origin) // step) + 1)
        candidates = sorted(range(first, last + 1), key=lambda k: abs(origin + k * step - centre))
        choice = None
        for k in candidates:
            x = origin + k * step
            x0, x1w = x - 16, x + 16
            if spans is not None and not any(a <= x0 and x1w <= b for a, b in spans):
                continue
            if any(s[0] - clearance < x1w and s[1] + clearance > x0 for s in near):
                continue
            column = x // gcell
            if any(abs(column - other) < 2 and not (high < plow or low > phigh)
                   for other, plow, phigh in picked):
                continue
            choice = (x, column)
            break
        if choice is None:
            print(name, "-", "-")
            continue
        x, column = choice
        picked.append((column, low, high))
        shapes.append((x - 16, x + 16, low - 16, high + 16))
        print(name, x, column)


if __name__ == "__main__":
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    main(*sys.argv[1:])
