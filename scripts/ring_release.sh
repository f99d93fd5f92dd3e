#!/bin/bash
# Ring reset release with late synchronizer flops, and the sources of every
# asynchronous control; with --selftest, that it rejects the two earlier ring
# heads: a core-state synchronizer released by ring_rst_n, and one cleared by
# the core's reset register
set -u
cd "$(dirname "$0")/.."

name=ring_release
source scripts/sim_common.sh || exit 1
sim_setup "$@"

# Selftest: one run for each earlier ring head
rtl=(rtl/*.sv)
out=build/ring_release
if [ $selftest -eq 1 ] && [ -z "${RING_RELEASE_CASE:-}" ]; then
  status=0
  RING_RELEASE_CASE=ring_reset "$0" --selftest || status=1
  RING_RELEASE_CASE=core_reset "$0" --selftest || status=1
  exit $status
fi
if [ $selftest -eq 1 ]; then
  case "$RING_RELEASE_CASE" in
    ring_reset|core_reset) ;;
    *) echo "ring_release: unknown selftest case $RING_RELEASE_CASE" >&2; exit 1 ;;
  esac
  unmended=tests/cases/ring_head_core_sync_on_$RING_RELEASE_CASE.sv
  if [ ! -f $unmended ]; then
    echo "ring_release: $unmended is missing" >&2
    exit 1
  fi
  rtl=("${rtl[@]/rtl\/sssp_ring_head.sv/$unmended}")
  out=build/ring_release/selftest_$RING_RELEASE_CASE
fi
for file in tb/ring_release_tb.v "${rtl[@]}"; do
  if [ ! -f "$file" ]; then
    echo "ring_release: $file is missing" >&2
    exit 1
  fi
done
mkdir -p $out
start=$(date +%s)

# RTL to netlist, as the reset check converts it, then the flops with an
# asynchronous control from the flattened design
if ! yosys -q -l $out/convert.log -p "
    read_verilog -lib -DSYNTHESIS ${sram_models[*]}
    read_slang --keep-hierarchy --top sssp_tile ${rtl[*]}
    hierarchy -check -top sssp_tile
    chformal -remove
    proc
    pmuxtree
    opt_clean
    write_verilog -noattr $out/sssp_tile.v
    flatten
    opt_clean
    tee -q -o $out/async_flops.il dump t:\$aldff t:\$aldffe t:\$adff t:\$adffe t:\$dffsr t:\$dffsre t:\$adlatch t:\$dlatchsr
    " >/dev/null; then
  tail -n 20 $out/convert.log
  echo "ring_release: conversion failed" >&2
  exit 1
fi

# bench include: one force block per flop whose asynchronous reset is ring_rst_n
if ! python3 - $out/async_flops.il $out/ring_flops.vh $out/async_controls.txt <<'EOF'
import re
import sys

source, target, controls = sys.argv[1], sys.argv[2], sys.argv[3]
cells = []
for match in re.finditer(r"^\s*cell (\S+) (\S+)\n(.*?)^\s*end$", open(source).read(), re.M | re.S):
    kind, name, body = match.groups()
    parameters = dict(re.findall(r"parameter \\(\S+) (\S+)", body))
    connections = dict(re.findall(r"connect \\(\S+) (.+)", body))
    cells.append((kind, name, parameters, connections))

if not cells:
    sys.exit("no flop with an asynchronous control in the flattened design")

# Every asynchronous control must come straight from a reset pin of its own
# clock's side: ring_rst_n for ring_clk flops, rst_n or ring_rst_n for clk
# flops. A register of the other clock there would change a flop between its
# clock's edges, and its output, if used as data, would be sampled
# unsynchronized.
reset_pins = {"\\ring_clk": ("\\ring_rst_n",), "\\clk": ("\\rst_n", "\\ring_rst_n")}
misses = []
for kind, name, parameters, connections in cells:
    if kind != "$aldff":
        sys.exit("%s %s: only $aldff is handled" % (kind, name))
    clock, control = connections["CLK"], connections["ALOAD"]
    if control not in reset_pins.get(clock, ()):
        misses.append("%s (%s) cleared by %s, not a reset pin of its clock" % (connections["Q"][1:], clock[1:], control.lstrip("\\")))
open(controls, "w").write("".join(line + "\n" for line in sorted(misses)))
print("ring_release: %d flops with an asynchronous control, %d not from a reset pin" % (len(cells), len(misses)))

flops = []
for kind, name, parameters, connections in cells:
    if connections["ALOAD"] != "\\ring_rst_n":
        continue
    if parameters["ALOAD_POLARITY"] != "0" or parameters["WIDTH"] != "1" or parameters["CLK_POLARITY"] != "1":
        sys.exit("%s: not a one-bit rising-edge flop with an active-low reset" % name)
    clock = connections["CLK"]
    if clock not in ("\\clk", "\\ring_clk"):
        sys.exit("%s: clock %s is not a tile clock" % (name, clock))
    output = connections["Q"]
    if not re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_]*(\.[A-Za-z_][A-Za-z0-9_]*)*", output):
        sys.exit("%s: output %s is not a plain hierarchical name" % (name, output))
    value = {"1'0": "1'b0", "1'1": "1'b1"}.get(connections["AD"])
    if value is None:
        sys.exit("%s: reset value %s" % (name, connections["AD"]))
    flops.append((output[1:], clock[1:], value))

flops.sort()
names = [flop[0] for flop in flops]
if "u_ring_reset.first_stage" not in names:
    sys.exit("the ring side's reset synchronizer u_ring_reset is not on ring_rst_n")

lines = [
    "localparam FLOPS = %d;" % len(flops),
    "localparam RING_SIDE = %d;" % names.index("u_ring_reset.first_stage"),
    "",
    "reg [FLOPS-1:0] armed = {FLOPS{1'b0}};",
    "reg [FLOPS-1:0] late = {FLOPS{1'b0}};",
    "reg [FLOPS-1:0] moved = {FLOPS{1'b0}};",
    "",
    "function [8*48-1:0] flop_name;",
    "  input integer index;",
    "  begin",
    "    case (index)",
]
lines += ['      %d: flop_name = "%s";' % (index, flop[0]) for index, flop in enumerate(flops)]
lines += ['      default: flop_name = "?";', "    endcase", "  end", "endfunction", ""]
lines += ["function reset_value;", "  input integer index;", "  begin", "    case (index)"]
lines += ["      %d: reset_value = %s;" % (index, flop[2]) for index, flop in enumerate(flops)]
lines += ["      default: reset_value = 1'bx;", "    endcase", "  end", "endfunction"]
for index, (name, clock, value) in enumerate(flops):
    lines += [
        "",
        "always @(posedge %s) begin" % clock,
        "  if (armed[%d]) begin" % index,
        "    armed[%d] = 1'b0;" % index,
        "    #0.01;",
        "    if (dut.%s !== %s) begin" % (name, value),
        "      moved[%d] = 1'b1;" % index,
        "      if (late[%d]) begin" % index,
        "        force dut.%s = %s;" % (name, value),
        "        @(negedge %s);" % clock,
        "        release dut.%s;" % name,
        "      end",
        "    end",
        "  end",
        "end",
    ]
open(target, "w").write("\n".join(lines) + "\n")
print("ring_release: %d flops on ring_rst_n: %s" % (len(flops), " ".join(names)))
EOF
then
  echo "ring_release: bench include not written" >&2
  exit 1
fi

while read -r miss; do
  echo "RING RELEASE: FAIL asynchronous control: $miss"
done < $out/async_controls.txt

# simulation
sim_run ring_release_tb 'RING RELEASE' -I $out tb/ring_release_tb.v $out/sssp_tile.v

if [ $selftest -eq 1 ]; then
  if [ $RING_RELEASE_CASE = ring_reset ]; then
    sim_verdict '^RING RELEASE: .*FAIL request 3 answered with an error' \
      "RING RELEASE SELFTEST PASS ($RING_RELEASE_CASE): the refused request was reported" \
      "RING RELEASE SELFTEST FAIL ($RING_RELEASE_CASE): the old ring head passed"
  fi
  if grep -q '^u_ring_head\.u_core_sync\..* cleared by core_rst_n' $out/async_controls.txt; then
    echo "RING RELEASE SELFTEST PASS ($RING_RELEASE_CASE): the core-state synchronizer cleared from clk was reported"
    exit 0
  fi
  echo "RING RELEASE SELFTEST FAIL ($RING_RELEASE_CASE): the old ring head passed" >&2
  exit 1
fi
if [ -s $out/async_controls.txt ]; then
  echo "RING RELEASE FAIL" >&2
  exit 1
fi
sim_verdict '^RING RELEASE: done, .* 0 failed' "RING RELEASE PASS" "RING RELEASE FAIL"
