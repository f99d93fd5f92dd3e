#!/bin/bash
# Line and branch coverage of rtl/ over every run of the tile testbench
#
# Only points in rtl/ count, merged by source position over instances and
# parameterizations. A line is a source line in the line set of any point, hit
# when one of those points was reached, and a branch is one arm point (if,
# else, else-if, case item or ternary arm), hit when it was reached.
set -eu
cd "$(dirname "$0")/.."

out=build/coverage
bar=90
mode=${1:-run}
if [ "$mode" != run ] && [ "$mode" != --selftest ]; then
  echo "usage: scripts/coverage.sh [--selftest]"
  exit 2
fi

# Points that no test can reach, as file:line or file:line:arm and a reason,
# for example "rtl/sssp_x.sv:12:cond_else  the top never sends it". The arm is
# the point's Verilator comment. Matching points are left out of both counts.
exclusions=(
)

summarize() {
  local data=$1
  local summary=$2
  printf '%s\n' "${exclusions[@]+"${exclusions[@]}"}" > $out/exclusions.txt
  python3 - "$data" "$summary" "$bar" $out/exclusions.txt <<'EOF'
import glob
import os
import sys

data, summary, bar, exclusion_file = sys.argv[1:5]
bar = float(bar)

excluded = {}
for text in open(exclusion_file):
    if text.strip():
        excluded[text.split()[0]] = False


def line_set(text):
    lines = set()
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            lines.update(range(int(low), int(high) + 1))
        elif part:
            lines.add(int(part))
    return lines


lines = {name: {} for name in glob.glob("rtl/*.sv")}
arms = {name: {} for name in lines}
for text in open(data):
    if not text.startswith("C '"):
        continue
    key, count = text[3:].rsplit("' ", 1)
    fields = dict(part.split("\x02", 1) for part in key.split("\x01") if "\x02" in part)
    name = fields.get("f", "")
    if name not in lines or fields.get("t") not in ("line", "branch"):
        continue
    place = "%s:%s" % (name, fields["l"])
    matched = [entry for entry in (place, place + ":" + fields["o"]) if entry in excluded]
    if matched:
        excluded[matched[0]] = True
        continue
    hit = int(count) > 0
    for line in line_set(fields.get("S", "")):
        lines[name][line] = lines[name].get(line, False) or hit
    if fields["t"] == "branch" or fields["o"] != "block":
        arm = (int(fields["l"]), int(fields["n"]), fields["o"])
        arms[name][arm] = arms[name].get(arm, False) or hit

for entry, used in sorted(excluded.items()):
    if not used:
        print("coverage: exclusion %s matches no point" % entry)


def ratio(hit, total):
    return 100.0 * hit / total if total else 100.0


rows = []
totals = [0, 0, 0, 0]
missed = []
for name in sorted(lines):
    figures = [sum(lines[name].values()), len(lines[name]), sum(arms[name].values()), len(arms[name])]
    totals = [total + figure for total, figure in zip(totals, figures)]
    rows.append((name, figures))
    missed += ["%s:%d line" % (name, line) for line, hit in sorted(lines[name].items()) if not hit]
    missed += ["%s:%d:%s column %d" % (name, arm[0], arm[2], arm[1])
               for arm, hit in sorted(arms[name].items()) if not hit]
rows.append(("total", totals))

table = ["%-28s %15s %7s %15s %7s" % ("file", "lines", "%", "branches", "%")]
for name, (line_hits, line_total, arm_hits, arm_total) in rows:
    if line_total + arm_total == 0:
        table.append("%-28s %15s" % (name, "no points"))
        continue
    table.append("%-28s %6d / %6d %7.1f %6d / %6d %7.1f"
                 % (name, line_hits, line_total, ratio(line_hits, line_total), arm_hits, arm_total,
                    ratio(arm_hits, arm_total)))
line_ratio = ratio(totals[0], totals[1])
arm_ratio = ratio(totals[2], totals[3])
passed = line_ratio >= bar and arm_ratio >= bar
verdict = "lines %.1f%%, branches %.1f%%, bar %.0f%%: %s" % (line_ratio, arm_ratio, bar,
                                                             "pass" if passed else "FAIL")
text = table + ["", "not hit:"] + ["  " + entry for entry in missed] + ["", verdict]
with open(summary, "w") as handle:
    handle.write("\n".join(text) + "\n")
print("\n".join(table + ["", verdict]))
print("coverage: %s, %d points not hit" % (os.path.relpath(summary), len(missed)))
sys.exit(0 if passed else 1)
EOF
}

# The bar must fail on the data of the first run alone, and on the merged data
# with every count set to 0.
if [ "$mode" = --selftest ]; then
  if [ ! -f $out/runs/1.dat ] || [ ! -f $out/merged.dat ]; then
    echo "coverage: no run data in $out, run scripts/coverage.sh first"
    exit 1
  fi
  verilator_coverage --write $out/selftest_one.dat $out/runs/1.dat > $out/selftest.log 2>&1 \
    || { cat $out/selftest.log; exit 1; }
  sed -E "s/' [0-9]+$/' 0/" $out/merged.dat > $out/selftest_zero.dat
  for data in one zero; do
    echo "coverage selftest: $data"
    if summarize $out/selftest_$data.dat $out/selftest_$data.txt; then
      echo "coverage selftest: $data passed the bar, so the check proves nothing"
      exit 1
    fi
  done
  echo "coverage selftest: the check failed on both, as it should"
  exit 0
fi

mkdir -p $out/runs
rm -f $out/runs/* $out/merged.dat $out/summary.txt

# bench, from the SRAM models that the sign-off configuration names, the RTL
# and the bench files
files=$(python3 - <<'EOF'
import json
import tomllib
macros = tomllib.load(open("signoff/tile.toml", "rb")).get("macro", [])
design = json.load(open("designs/tile.json"))
models = [name for macro in macros for name in macro.get("model", [])]
print(" ".join(models + design["files"] + design["bench"]["files"]))
EOF
)
start=$(date +%s)
verilator --binary --timing -O1 --coverage-line --coverage-user -j 3 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --top-module sssp_tile_tb \
  --Mdir $out/obj -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $files > $out/build.log 2>&1 || { tail -n 30 $out/build.log; exit 1; }
echo "coverage: bench built in $(( $(date +%s) - start )) s"

# runs, one at a time
status=0
number=0
start=$(date +%s)
while read -r line; do
  case "$line" in
    ''|'#'*) continue ;;
  esac
  number=$((number + 1))
  read -ra arguments <<< "$line"
  if $out/obj/bench +verilator+seed+1 "${arguments[@]}" +period_ns=1.111 \
      +verilator+coverage+file+$out/runs/$number.dat > $out/runs/$number.log 2>&1 \
      && grep -q '^BENCH PASS' $out/runs/$number.log; then
    echo "coverage: run $number pass: $line"
  else
    echo "coverage: run $number FAIL: $line"
    grep -m 1 'BENCH FAIL' $out/runs/$number.log || tail -n 5 $out/runs/$number.log
    status=1
  fi
done < tests/cases/runs.txt
echo "coverage: $number runs in $(( $(date +%s) - start )) s"
if [ $number -eq 0 ]; then
  echo "coverage: no runs in tests/cases/runs.txt"
  exit 1
fi

# merge and summary
verilator_coverage --write $out/merged.dat $out/runs/*.dat > $out/merge.log 2>&1 \
  || { cat $out/merge.log; exit 1; }
summarize $out/merged.dat $out/summary.txt || status=1
exit $status
