#!/bin/bash
# Four-state reset check of the tile, or with --selftest that it catches a missing reset
set -u
cd "$(dirname "$0")/.."

selftest=0
case "${1:-}" in
  "") ;;
  --selftest) selftest=1 ;;
  *) echo "usage: scripts/reset_xcheck.sh [--selftest]" >&2; exit 1 ;;
esac

for tool in yosys iverilog vvp python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "reset_xcheck: $tool is not on PATH" >&2
    exit 1
  fi
done

out=build/xcheck
mkdir -p $out
start=$(date +%s)

# RTL to netlist. proc and pmuxtree only, so no undefined value becomes a
# constant, and case statements turn into mux trees that pass X on like gates.
if ! yosys -q -l $out/convert.log -p "
    read_verilog -lib -DSYNTHESIS tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v
    read_slang --keep-hierarchy --top sssp_tile $(ls rtl/*.sv | tr '\n' ' ')
    hierarchy -check -top sssp_tile
    chformal -remove
    proc
    pmuxtree
    opt_clean
    write_verilog -noattr $out/sssp_tile.v" >/dev/null; then
  tail -n 20 $out/convert.log
  echo "reset_xcheck: conversion failed" >&2
  exit 1
fi
netlist=$out/sssp_tile.v

# Selftest: slice 5's sticky error register loses its reset, so it stays X.
if [ $selftest -eq 1 ]; then
  netlist=$out/selftest/sssp_tile.v
  mkdir -p $out/selftest
  if ! python3 - $out/sssp_tile.v $netlist <<'EOF'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("module \\sssp_slice$sssp_tile.g_slice[5].u_slice ")
end = text.index("endmodule", start)
module = text[start:end]
data = re.search(r"bucket_error <= (\S+);", module).group(1)
reset_mux = re.compile(r"assign %s = local_rst_n \? (\S+) : 3'h0;" % re.escape(data))
if len(reset_mux.findall(module)) != 1:
    sys.exit("reset mux of bucket_error not found")
module = reset_mux.sub(lambda match: "assign %s = %s;" % (data, match.group(1)), module)
open(target, "w").write(text[:start] + module + text[end:])
EOF
  then
    echo "reset_xcheck: selftest netlist not built" >&2
    exit 1
  fi
  out=$out/selftest
fi

# simulation
if ! iverilog -g2012 -o $out/sim.vvp -s reset_xcheck_tb tb/reset_xcheck_tb.v $netlist \
    tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v \
    > $out/compile.log 2>&1; then
  cat $out/compile.log
  echo "reset_xcheck: compilation failed" >&2
  exit 1
fi
vvp -n $out/sim.vvp > $out/sim.log 2>&1
status=$?
grep '^XCHECK' $out/sim.log
echo "reset_xcheck: $(( $(date +%s) - start )) s"

if [ $status -ne 0 ] || ! grep -q '^XCHECK: done' $out/sim.log; then
  tail -n 20 $out/sim.log
  echo "reset_xcheck: simulation did not finish" >&2
  exit 1
fi

if [ $selftest -eq 1 ]; then
  if grep -q '^XCHECK: .* slice 5 bucket_error = ' $out/sim.log; then
    echo "RESET XCHECK SELFTEST PASS: the missing reset was reported"
    exit 0
  fi
  echo "RESET XCHECK SELFTEST FAIL: the missing reset went unreported" >&2
  exit 1
fi

if ! grep -q '^XCHECK: done, all known' $out/sim.log; then
  echo "RESET XCHECK FAIL" >&2
  exit 1
fi
echo "RESET XCHECK PASS"
