#!/usr/bin/env python3
"""Holds a placed slice or tile to the floorplan and scan targets"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets
SLICE_UTILIZATION = 52.0
UTILIZATION_MARGIN = 2.0
TILE_RATIO = 2.0
RATIO_MARGIN = 0.01
CHANNEL_MAX = 12.0
TOP_LAYER = {"slice": "M6", "tile": "M7"}
CHAINS = {"slice": 16, "tile": 8}
CHAIN_BALANCE = 0.10
MACRO_ORIENTATIONS = {"slice": {"R0", "MY"}, "tile": {"R0", "MX"}}
EDGE_TOLERANCE = 0.005


# ---------------------------------------------------------------- report


def left_out(master):
    """Fill, decap and spacer cells, which utilization does not count"""
    if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
        return True
    return master.getName().startswith(("DECAP", "FILLER"))


def read_in_openroad(script, db_path, arguments):
    """Runs script under openroad -python to write its JSON report of a database.

    odb is only importable inside OpenROAD, so a script runs itself there with
    --db and --dump and judges the report outside. Returns None, with the tool's
    output printed, when no report comes back.
    """
    if not os.path.exists(db_path):
        return None
    with tempfile.TemporaryDirectory() as scratch:
        path = os.path.join(scratch, "report.json")
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(script),
                   *arguments, "--db", db_path, "--dump", path]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(path):
            sys.stdout.write(result.stdout + result.stderr)
            return None
        with open(path) as text:
            return json.load(text)


def dump(db_path, out_path):
    """Runs under openroad -python: writes the JSON report of a database."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    cell_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(macro_record(inst, box, dbu))
            continue
        if left_out(master):
            continue
        cell_area += master.getWidth() * master.getHeight() / dbu / dbu

    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports.append({"name": bterm.getName(), "box": box(bterm.getBBox())})

    report = {
        "block": block.getName(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "cell_area": cell_area,
        "macros": macros,
        "rows": [box(row.getBBox()) for row in block.getRows()],
        "ports": ports,
        "chains": trace_chains(block),
    }
    with open(out_path, "w") as out:
        json.dump(report, out)


def macro_record(inst, box, dbu):
    """Bounding box, orientation and the edges that its signal pins touch"""
    bbox = inst.getBBox()
    edges = {"west": 0, "east": 0, "south": 0, "north": 0, "inside": 0}
    tolerance = int(EDGE_TOLERANCE * dbu) + 1
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() - bbox.xMin() <= tolerance:
            edges["west"] += 1
        elif bbox.xMax() - pin.xMax() <= tolerance:
            edges["east"] += 1
        elif pin.yMin() - bbox.yMin() <= tolerance:
            edges["south"] += 1
        elif bbox.yMax() - pin.yMax() <= tolerance:
            edges["north"] += 1
        else:
            edges["inside"] += 1
    return {
        "name": inst.getName(),
        "master": inst.getMaster().getName(),
        "orient": inst.getOrient(),
        "status": inst.getPlacementStatus(),
        "box": box(bbox),
        "pin_edges": edges,
    }


def trace_chains(block):
    """Follows every scan_in port through scan flops to a scan_out port.

    Buffers, inverters and lockup latches are passed through. In the tile a
    slice's scan_in[j] leads on from the same slice's scan_out[j]. Returns None
    when no scan_in port reaches a scan flop or a slice.
    """
    chains = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        flops = 0
        end = None
        net = bterm.getNet()
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            step = next_link(net, 0)
            if step is None:
                break
            kind, item = step
            if kind == "port":
                end = item.getName()
                break
            if kind == "flop":
                flops += 1
            net = output_net(item)
        chains.append({"port": bterm.getName(), "flops": flops, "end": end})
    if not any(chain["flops"] or chain["end"] for chain in chains):
        return None
    return chains


def next_link(net, depth):
    """The next chain element on a net, looking through repair buffers"""
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return ("port", bterm)
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDF") and pin == "SI":
            return ("flop", iterm)
        if master.isBlock() and pin.startswith("scan_in"):
            return ("slice", iterm)
        if master.getName().startswith(("DLL", "DHL")) and pin == "D":
            return ("latch", iterm)
    buffers = [iterm for iterm in net.getITerms()
               if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "INV", "HB"))]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(buffers) == 1 and len(loads) == 1 and depth == 0:
        return ("buffer", buffers[0])

    # A flop's output also feeds its logic, so a buffer there leads on only
    # if a chain element lies behind it. Hold and repair buffers make such a
    # branch a run of single buffers, so the look-ahead follows it to the end.
    if depth >= 30:
        return None
    for iterm in buffers:
        out = output_net(iterm)
        if out is not None and next_link(out, depth + 1) is not None:
            return ("buffer", iterm)
    return None


def output_net(iterm):
    inst = iterm.getInst()
    pin = iterm.getMTerm().getName()
    if inst.getMaster().isBlock():
        wanted = pin.replace("scan_in", "scan_out")
        other = inst.findITerm(wanted)
        return other.getNet() if other else None
    for other in inst.getITerms():
        if other.isOutputSignal() and other.getNet() is not None:
            return other.getNet()
    return None


# ---------------------------------------------------------------- settings


def read_settings(paths):
    """Routing layers and the macro keep-out, from the flow's Tcl files"""
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                line = line.split("#", 1)[0]
                layers = re.search(r"set_routing_layers\s.*-signal\s+(\S+)-(\S+)", line)
                if layers:
                    settings["signal_layers"] = [layers.group(1), layers.group(2)]
                value = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
                if value:
                    settings[value.group(1)] = float(value.group(2))
    return settings


# ---------------------------------------------------------------- checks


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(block, report, settings, stitched):
    failures = []
    fail = failures.append
    die = report["die"]
    core = report["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = report["macros"]

    # utilization
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    utilization = 100.0 * (report["cell_area"] + macro_area) / core_area
    print(f"{block}: utilization {utilization:.1f}%")
    if block == "slice" and abs(utilization - SLICE_UTILIZATION) > UTILIZATION_MARGIN:
        fail(f"utilization {utilization:.1f}% is outside {SLICE_UTILIZATION:.0f} +- {UTILIZATION_MARGIN:.0f}")

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"{block}: die {width:.3f} x {height:.3f} um")
    if block == "tile" and abs(width / height / TILE_RATIO - 1.0) > RATIO_MARGIN:
        fail(f"outline {width:.3f} x {height:.3f} is not 2:1 within 1%")

    # macros: inside the core, flush with an edge, pins facing the logic
    site = settings.get("site_width", 0.054)
    row = settings.get("row_height", 0.27)
    for macro in macros:
        name = macro["name"]
        x0, y0, x1, y1 = macro["box"]
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is {macro['status']}, not fixed")
        if macro["orient"] not in MACRO_ORIENTATIONS[block]:
            fail(f"macro {name} has orientation {macro['orient']}")
        if x0 < core[0] - EDGE_TOLERANCE or y0 < core[1] - EDGE_TOLERANCE or x1 > core[2] + EDGE_TOLERANCE or y1 > core[3] + EDGE_TOLERANCE:
            fail(f"macro {name} leaves the core")
        west = x0 - core[0] < site
        east = core[2] - x1 < site
        south = y0 - core[1] < row
        north = core[3] - y1 < row
        edges = macro["pin_edges"]
        pin_side = max(edges, key=edges.get)
        if block == "slice":
            if not (west or east or south or north):
                fail(f"macro {name} is not flush with a core edge")
            if (pin_side == "west" and west) or (pin_side == "east" and east):
                fail(f"macro {name} has its pins against the core edge")
        for other in macros:
            if other is not macro and overlap(macro["box"], other["box"]):
                fail(f"macro {name} overlaps {other['name']}")

    # keep-outs: no row within the halo of a macro
    halo = settings.get("macro_halo", 0.0)
    if halo < 1.0:
        fail(f"macro keep-out of {halo} um is under 1 um")
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        keep_out = [x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01]
        if any(overlap(keep_out, r) for r in report["rows"]):
            fail(f"macro {macro['name']} has rows inside its {halo} um keep-out")

    # pins
    if block == "slice":
        off_edge = [p["name"] for p in report["ports"] if die[3] - p["box"][3] > EDGE_TOLERANCE]
        if off_edge:
            fail(f"{len(off_edge)} ports are off the north (band) edge, such as {off_edge[0]}")
    else:
        middle = (die[1] + die[3]) / 2
        for macro in macros:
            x0, y0, x1, y1 = macro["box"]
            toward = "north" if (y0 + y1) / 2 < middle else "south"
            edges = macro["pin_edges"]
            others = sum(count for edge, count in edges.items() if edge != toward)
            if others:
                fail(f"slice {macro['name']} has {others} pins off its band edge")

        # channels between neighbouring slices in a row
        rows = {}
        for macro in macros:
            rows.setdefault(round(macro["box"][1], 2), []).append(macro["box"])
        for boxes in rows.values():
            boxes.sort()
            for left, right in zip(boxes, boxes[1:]):
                gap = right[0] - left[2]
                if gap > CHANNEL_MAX + EDGE_TOLERANCE:
                    fail(f"channel of {gap:.3f} um between slices at x {left[2]:.3f}")

    # routing layers
    layers = settings.get("signal_layers")
    if not layers:
        fail("no set_routing_layers -signal in the flow settings")
    elif layers[1] != TOP_LAYER[block]:
        fail(f"signal routing ends on {layers[1]}, not {TOP_LAYER[block]}")

    # scan chains
    chains = report.get("chains")
    if chains is None:
        if stitched:
            fail("no scan chain is stitched")
        else:
            print(f"{block}: note: chains are not stitched yet, not judged")
    else:
        own = [c for c in chains if c["flops"] > 0]
        open_chains = [c["port"] for c in chains if c["end"] is None]
        print(f"{block}: {len(own)} chains of {min([c['flops'] for c in own], default=0)} to {max([c['flops'] for c in own], default=0)} flops")
        if len(own) != CHAINS[block]:
            fail(f"{len(own)} chains hold flops of this level, not {CHAINS[block]}")
        if open_chains:
            fail(f"{len(open_chains)} chains do not reach a scan_out port, such as {open_chains[0]}")
        if own:
            longest = max(c["flops"] for c in own)
            shortest = min(c["flops"] for c in own)
            if (longest - shortest) > CHAIN_BALANCE * longest:
                fail(f"chains of {shortest} to {longest} flops differ by more than 10%")

    return failures


def compare_chain_file(path, chains):
    """The stitching's chain file must list the flops that the netlist chains"""
    if not os.path.exists(path) or chains is None:
        return []
    listed = {}
    with open(path) as text:
        next(text)
        for line in text:
            chain, order, name, inverted = line.rstrip("\n").split("\t")
            if not name.startswith(("scan_in", "scan_out", "scan_lockup")):
                listed[chain] = listed.get(chain, 0) + 1
    traced = sorted(c["flops"] for c in chains if c["flops"] > 0)
    if sorted(listed.values()) != traced:
        return [f"{path} lists chains of {sorted(listed.values())} flops, the netlist {traced}"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", choices=["slice", "tile"], required=True)
    parser.add_argument("--db", help="placed database")
    parser.add_argument("--report", help="JSON report written earlier, in place of --db")
    parser.add_argument("--settings", nargs="+", help="flow Tcl files (default: the block's placement script and the plan)")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.db, args.dump)
        return 0

    if args.report:
        with open(args.report) as text:
            report = json.load(text)
    elif args.db:
        report = read_in_openroad(__file__, args.db, ["--block", args.block])
        if report is None:
            print(f"{args.block}: FAIL: could not read {args.db}")
            return 1
    else:
        parser.error("give --db or --report")

    settings_files = args.settings or [
        os.path.join(ROOT, "flow", args.block, "place.tcl"),
        os.path.join(ROOT, "flow", "common", "plan.tcl"),
    ]
    settings = read_settings(settings_files)
    stitched = report.get("stitched", os.path.exists(os.path.join(ROOT, "flow", "scan", "scan_stitch.tcl")))

    failures = check(args.block, report, settings, stitched)
    if args.db:
        chain_file = os.path.join(os.path.dirname(os.path.abspath(args.db)), "scan", "chains.tsv")
        failures += compare_chain_file(chain_file, report.get("chains"))
    for failure in failures:
        print(f"{args.block}: FAIL: {failure}")
    if failures:
        return 1
    print(f"{args.block}: floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
