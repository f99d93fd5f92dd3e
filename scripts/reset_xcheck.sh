#!/bin/bash
# Four-state reset check of the tile, or with --selftest that it catches a missing reset
set -u
cd "$(dirname "$0")/.."

name=reset_xcheck
source scripts/sim_common.sh || exit 1
sim_setup "$@"

out=build/xcheck
mkdir -p $out
start=$(date +%s)

# RTL to netlist. proc and pmuxtree only, so no undefined value becomes a
# constant, and case statements turn into mux trees that pass X on like gates.
if ! yosys -q -l $out/convert.log -p "
    read_verilog -lib -DSYNTHESIS ${sram_models[*]}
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
sim_run reset_xcheck_tb XCHECK tb/reset_xcheck_tb.v $netlist

if [ $selftest -eq 1 ]; then
  sim_verdict '^XCHECK: .* slice 5 bucket_error = ' \
    "RESET XCHECK SELFTEST PASS: the missing reset was reported" \
    "RESET XCHECK SELFTEST FAIL: the missing reset went unreported"
fi
sim_verdict '^XCHECK: done, all known' "RESET XCHECK PASS" "RESET XCHECK FAIL"
