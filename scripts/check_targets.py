#!/usr/bin/env python3
"""Holds the final layouts to the targets that signoff leaves unmeasured: SLVT share, clock insertion and skew"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ROOT, left_out, read_in_openroad  # noqa: E402

# targets
SLVT_SUFFIX = "_ASAP7_75t_SL"
SLVT_SHARE_MAX = 25.0
INSERTION_MAX = 590.0
SKEW_MAX = 100.0

# The clock targets hold at SS with derates, in the functional mode.
CLOCK_MODE = "func"
CLOCK_CORNER = "ss"

CASES = os.path.join(ROOT, "tests", "cases")


# ---------------------------------------------------------------- report


def dump(db_path, out_path):
    """Runs under openroad -python: counts the standard cells of a database by master.

    Macros, slices and cells without a signal pin (taps, fill, decap) are left
    out, and so is whatever utilization leaves out.
    """
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or left_out(master):
            continue
        if all(pin.getSigType() in ("POWER", "GROUND") for pin in master.getMTerms()):
            continue
        masters[master.getName()] = masters.get(master.getName(), 0) + 1
    with open(out_path, "w") as out:
        json.dump({"block": block.getName(), "masters": masters}, out)


def cell_report(path):
    """Master counts from a database, or from a JSON report written earlier"""
    if not os.path.exists(path):
        return None
    if path.endswith(".json"):
        with open(path) as text:
            return json.load(text)
    return read_in_openroad(__file__, path, [])


# ---------------------------------------------------------------- checks


def check_slvt(level, path):
    report = cell_report(path)
    if report is None:
        return [f"slvt_share {level}: cannot read {path}"]
    masters = report["masters"]
    cells = sum(masters.values())
    slvt = sum(count for name, count in masters.items() if name.endswith(SLVT_SUFFIX))
    if cells == 0:
        return [f"slvt_share {level}: no standard cells in {path}"]
    share = 100.0 * slvt / cells
    line = f"slvt_share {level}: {share:.1f}% ({slvt:,} of {cells:,} standard cells), limit {SLVT_SHARE_MAX:.0f}%"
    if share > SLVT_SHARE_MAX:
        return [line]
    print(f"PASS {line}")
    return []


def read_summary(path):
    """The header settings and the figures of one mode and corner from a flat timing summary"""
    settings = {}
    columns = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) >= 3 and words[1] in ("parasitics", "clocks"):
                    settings[words[1]] = words[2]
                continue
            if words[0] == "mode":
                columns = words
            elif columns and words[:2] == [CLOCK_MODE, CLOCK_CORNER]:
                return settings, dict(zip(columns, words))
    return settings, None


def check_clock(path):
    """Insertion and skew of clk, each with its own line"""
    names = ("insertion", "skew")
    if not os.path.exists(path):
        return [f"{name}: no flat timing summary {path}" for name in names]
    settings, row = read_summary(path)
    if row is None:
        return [f"{name}: no {CLOCK_MODE} {CLOCK_CORNER} line in {path}" for name in names]

    # Without a tree or without parasitics the figures are not those of the layout.
    if settings.get("clocks") != "propagated":
        return [f"{name}: {path} was timed with {settings.get('clocks', 'unknown')} clocks" for name in names]
    if settings.get("parasitics", "none") == "none":
        return [f"{name}: {path} was timed without parasitics" for name in names]

    # Skew is the worst pair of sinks with the derate's spread on their common
    # clock path taken back (skew_common, scripts/clock_skew.py), as the design
    # review's R9 budgets it: the derate counts on the path that two sinks do
    # not share. The latest late less the earliest early arrival (skew), which
    # counts it on the shared trunk too, is printed beside it.
    if "skew" in row:
        print(f"INFO skew over whole paths (latest late less earliest early arrival): {row['skew']} ps at {CLOCK_MODE} {CLOCK_CORNER}")
    failures = []
    for name, column, limit in (("insertion", "insertion_max", INSERTION_MAX), ("skew", "skew_common", SKEW_MAX)):
        try:
            value = float(row.get(column, ""))
        except ValueError:
            failures.append(f"{name}: {column} is '{row.get(column)}' in {path}")
            continue
        line = f"{name}: {value:.1f} ps at {CLOCK_MODE} {CLOCK_CORNER}, limit {limit:.0f} ps"
        if value > limit:
            failures.append(line)
        else:
            print(f"PASS {line}")
    return failures


# ---------------------------------------------------------------- selftest


def selftest():
    """Every check must fail on its bad input, by its measured value and not for a missing input."""
    cases = [
        ("slvt_share", lambda: check_slvt("slice", os.path.join(CASES, "targets_slvt_bad.json"))),
        ("insertion", lambda: check_clock(os.path.join(CASES, "targets_summary_bad.txt"))),
        ("skew", lambda: check_clock(os.path.join(CASES, "targets_summary_bad.txt"))),
    ]
    missed = 0
    for name, run in cases:
        failures = [failure for failure in run() if failure.startswith((f"{name}:", f"{name} ")) and "limit" in failure]
        if failures:
            print(f"selftest: {name} refused its bad input: {failures[0]}")
        else:
            print(f"selftest: FAIL: {name} passed its bad input")
            missed += 1
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", help="final slice database, or a JSON report of its cells")
    parser.add_argument("--tile", help="final tile database, or a JSON report of its cells")
    parser.add_argument("--summary", help="flat timing summary (scripts/flat_timing.sh)")
    parser.add_argument("--selftest", action="store_true", help="run every check on its bad input in tests/cases")
    parser.add_argument("--db", help=argparse.SUPPRESS)
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.db, args.dump)
        return 0
    if args.selftest:
        return selftest()
    if not (args.slice and args.tile and args.summary):
        parser.error("give --slice, --tile and --summary, or --selftest")

    failures = check_slvt("slice", args.slice)
    failures += check_slvt("tile", args.tile)
    failures += check_clock(args.summary)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("target checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
