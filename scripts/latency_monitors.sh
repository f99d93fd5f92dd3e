#!/bin/bash
# End-to-end latency monitors (tb/sssp_latency_monitor.sv) around the tile
# bench, in a build of their own: the sign-off bench must not look inside the
# design. Every bench run of designs/tile.json is run, each must pass, and the
# six figures are printed as the worst over all runs.
#
#   scripts/latency_monitors.sh              build, run, check
#   scripts/latency_monitors.sh --selftest   a limit of 3 cycles must fail

set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
OUT=build/latency
FIGURES="update_latency_local_list update_latency_local_rescan update_latency_remote_list
  update_latency_remote_rescan advance_latency_list advance_latency_rescan"

selftest=0
[ "${1:-}" = "--selftest" ] && selftest=1

command -v verilator > /dev/null || { echo "LATENCY FAIL: verilator is not on PATH"; exit 1; }

# build
mkdir -p $OUT
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/tile.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/tile.json"))["bench"]["plusargs"]))')
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir $OUT/obj --top-module sssp_latency_top -o bench -j 4 -Itb -Irtl \
    tb/models/*.v "${rtl[@]}" tb/sssp_tb_hbm.sv tb/sssp_tb_ring.sv \
    tb/sssp_tile_tb.sv tb/sssp_latency_monitor.sv > $OUT/build.log 2>&1; then
  tail -n 20 $OUT/build.log
  echo "LATENCY FAIL: the monitors' build failed ($OUT/build.log)"
  exit 1
fi

# The self-test runs the latency case alone with every limit at 3 cycles,
# which the design cannot meet, and passes only if the run fails.
if [ $selftest -eq 1 ]; then
  timeout 300 $OUT/obj/bench +test=latency +period_ns=1.111 +latency_limit=3 > $OUT/selftest.log 2>&1
  if grep -q "^BENCH FAIL" $OUT/selftest.log; then
    echo "LATENCY SELFTEST PASS: a 3-cycle limit fails ($(grep -m1 '^BENCH FAIL' $OUT/selftest.log | cut -c1-120))"
    exit 0
  fi
  echo "LATENCY SELFTEST FAIL: a 3-cycle limit did not fail the run ($OUT/selftest.log)"
  exit 1
fi

# runs
status=0
: > $OUT/figures.txt
index=0
for run in "${runs[@]}"; do
  log=$OUT/run_$index.log
  # shellcheck disable=SC2086
  timeout 600 $OUT/obj/bench $run +period_ns=1.111 > $log 2>&1
  code=$?
  if [ $code -ne 0 ] || grep -q "^BENCH FAIL" $log || ! grep -q "BENCH PASS" $log; then
    echo "LATENCY FAIL: run '$run' (exit $code, $log)"
    grep -m3 "^BENCH FAIL" $log
    status=1
  fi
  grep "^FIGURE \(update\|advance\)_latency_" $log >> $OUT/figures.txt
  index=$((index + 1))
done

# worst of each figure over every run; one that no run printed fails
for figure in $FIGURES; do
  worst=$(awk -v name=$figure '$2 == name { if ($3 > worst) worst = $3; seen = 1 } END { if (seen) print worst }' $OUT/figures.txt)
  if [ -z "$worst" ]; then
    echo "LATENCY FAIL: no run printed $figure"
    status=1
  else
    echo "FIGURE $figure $worst"
    if [ "$worst" -gt 12 ]; then
      echo "LATENCY FAIL: $figure is $worst cycles, over 12"
      status=1
    fi
  fi
done
[ $status -eq 0 ] && echo "LATENCY PASS: ${#runs[@]} runs, every figure within 12 cycles"
exit $status
