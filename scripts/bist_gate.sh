#!/bin/bash
# Gate-level BIST of the tile netlist over the register ring, clean and with planted faults
set -u
cd "$(dirname "$0")/.."

usage() {
  cat >&2 <<EOF
usage: scripts/bist_gate.sh [--tile NETLIST] [--slice NETLIST] [--out DIR] [--jobs N]
                            [--timeout SECONDS] [--fault SLICE,MACRO,WORD,BIT]...
       scripts/bist_gate.sh --selftest [--out DIR]

NETLIST defaults to build/tile/6_final.v and build/slice/6_final.v, OUT to
build/bist_gate. Without --fault one stuck-at-1 goes into bank 1 of slice 6
(6,1,200,77). MACRO is the fail-bit macro number: 0 to 3 distance banks, 4 to 6
lists L0 to L2, 7 staging. --selftest judges the logs of the last run in OUT
against wrong expectations and a missing netlist, and passes only if each is
refused.
EOF
  exit 2
}

tile_netlist=build/tile/6_final.v
slice_netlist=build/slice/6_final.v
out=build/bist_gate
jobs=2
limit=7200
faults=()
selftest=0
while [ $# -gt 0 ]; do
  case $1 in
    --tile) tile_netlist=$2; shift 2 ;;
    --slice) slice_netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --fault) faults+=("$2"); shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) usage ;;
  esac
done
[[ $jobs =~ ^[1-3]$ ]] || usage
[[ $limit =~ ^[0-9]+$ ]] || usage
if [ ${#faults[@]} -eq 0 ]; then
  faults=(6,1,200,77)
fi

units=(u_bank0 u_bank1 u_bank2 u_bank3 u_list0 u_list1 u_list2 u_stage)

# One fault: the plusargs for the SRAM models, the expected fail bits and the
# instance path the model must report.
# The models match the text before the last dot of +sram_fault and the text
# after it with a dot appended, each anywhere in the instance path. The
# netlist's macros are u_bank1/u_macro under g_slice[6].u_slice, so the
# macro goes before the dot and the slice after it.
fault_setup() {
  local slice macro word bit extra
  IFS=, read -r slice macro word bit extra <<< "$1"
  if [ -n "$extra" ] || ! [[ $slice =~ ^[0-7]$ && $macro =~ ^[0-7]$ && $word =~ ^[0-9]+$ && $bit =~ ^[0-9]+$ ]]; then
    echo "bist_gate: bad fault $1, expected SLICE,MACRO,WORD,BIT" >&2
    return 1
  fi
  local words=256 width=64
  [ $macro -lt 4 ] && width=128
  [ $macro -eq 7 ] && words=128
  if [ $word -ge $words ] || [ $bit -ge $width ]; then
    echo "bist_gate: fault $1 lies outside a ${words}x$width macro" >&2
    return 1
  fi
  local unit=${units[$macro]}
  fault_name=${slice}_${macro}_${word}_$bit
  fault_bit=$((8 * slice + macro))
  fault_expect=$(printf '%016x' $((1 << fault_bit)))
  fault_path="g_slice[$slice].u_slice.$unit/u_macro"
  fault_args="+sram_fault=$unit/u_macro.g_slice[$slice] +sram_fault_addr=$word +sram_fault_bit=$bit"
}

# Judges one simulation log against the expected fail bits (16 hex digits)
# and, for a fault, the one macro path that must report it.
check_log() {
  local log=$1 expect=$2 path=$3
  local problems=0 planted hi lo figure
  if [ ! -s "$log" ]; then
    echo "bist_gate: $log is missing or empty"
    return 1
  fi
  if grep -q '^BIST_GATE FAIL' "$log"; then
    grep '^BIST_GATE FAIL' "$log"
    problems=1
  fi
  if ! grep -q '^BIST_GATE PASS' "$log"; then
    echo "bist_gate: $log does not end in BIST_GATE PASS"
    problems=1
  fi
  planted=$(grep -c 'stuck at 1$' "$log")
  if [ -z "$path" ] && [ "$planted" -ne 0 ]; then
    echo "bist_gate: $log plants a fault in the clean run"
    problems=1
  fi
  if [ -n "$path" ] && { [ "$planted" -ne 1 ] || ! grep 'stuck at 1$' "$log" | grep -qF "$path.fault_setup:"; }; then
    echo "bist_gate: $log plants $planted faults, expected one in $path"
    problems=1
  fi
  if [ -n "$path" ] && [ "$(grep -c '^BIST_GATE refused as it should' "$log")" -ne 3 ]; then
    echo "bist_gate: $log does not show the three requests refused during BIST"
    problems=1
  fi
  read -r hi lo < <(sed -n 's/^BIST_GATE BIST_FAIL_HI 0x\([0-9a-f]\{8\}\) BIST_FAIL_LO 0x\([0-9a-f]\{8\}\)$/\1 \2/p' "$log")
  if [ -z "${hi:-}" ]; then
    echo "bist_gate: $log has no fail bits"
    problems=1
  elif [ "$hi$lo" != "$expect" ]; then
    echo "bist_gate: $log reads fail bits 0x$hi$lo, expected 0x$expect"
    problems=1
  fi
  figure=$(sed -n 's/^FIGURE bist_cycles \([0-9][0-9]*\)$/\1/p' "$log")
  if [ -z "$figure" ]; then
    echo "bist_gate: $log has no bist_cycles figure"
    problems=1
  fi
  return $problems
}

if [ $selftest -eq 1 ]; then
  failures=0
  clean=$out/clean.log
  fault_setup "${faults[0]}" || exit 1
  faulty=$out/fault_$fault_name.log
  for log in $clean $faulty; do
    [ -s $log ] || { echo "bist_gate selftest: $log is missing, run scripts/bist_gate.sh first" >&2; exit 1; }
  done
  check_log $clean 0000000000000000 "" > /dev/null && check_log $faulty $fault_expect "$fault_path" > /dev/null \
    || { echo "bist_gate selftest: the logs of the last run do not pass as they are" >&2; exit 1; }

  neighbour=$(printf '%016x' $((1 << (fault_bit ^ 1))))
  cases=(
    "clean log judged as the fault|$clean|$fault_expect|$fault_path"
    "fault log judged as clean|$faulty|0000000000000000|"
    "fault log against the neighbouring fail bit|$faulty|$neighbour|$fault_path"
    "fault log against another macro's path|$faulty|$fault_expect|${fault_path/u_slice./u_slice.x}"
  )
  sed '/^BIST_GATE BIST_FAIL_HI/,$d' $faulty > $out/selftest_cut.log
  cases+=("log cut before the result|$out/selftest_cut.log|$fault_expect|$fault_path")
  for entry in "${cases[@]}"; do
    IFS='|' read -r name log expect path <<< "$entry"
    if check_log $log $expect "$path" > /dev/null; then
      echo "bist_gate selftest: passed $name" >&2
      failures=1
    else
      echo "refused as it should: $name"
    fi
  done

  if scripts/bist_gate.sh --tile $out/missing.v --out $out/selftest_missing > $out/selftest_missing.log 2>&1; then
    echo "bist_gate selftest: passed with a missing netlist" >&2
    failures=1
  else
    echo "refused as it should: missing netlist ($(tail -n 1 $out/selftest_missing.log))"
  fi

  if [ $failures -ne 0 ]; then
    echo "BIST GATE SELFTEST FAIL" >&2
    exit 1
  fi
  echo "BIST GATE SELFTEST PASS"
  exit 0
fi

# inputs
for tool in yosys iverilog vvp python3 timeout; do
  if ! command -v $tool > /dev/null 2>&1; then
    echo "bist_gate: $tool is not on PATH" >&2
    exit 1
  fi
done
for file in $tile_netlist $slice_netlist tb/bist_gate_tb.sv; do
  if [ ! -s $file ]; then
    echo "bist_gate: $file is missing" >&2
    exit 1
  fi
done
for fault in "${faults[@]}"; do
  fault_setup "$fault" || exit 1
done
mkdir -p $out || exit 1
start=$(date +%s)
echo "bist_gate: $tile_netlist with $slice_netlist, out $out"

# cell models, as for the scan shift
libs=$(ls build/platform/lib/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{L,R,SL}VT_TT_*.lib 2>/dev/null)
if [ $(wc -w <<< "$libs") -ne 15 ]; then
  echo "bist_gate: TT Liberty files missing in build/platform/lib (make build/platform/lib/.done)" >&2
  exit 1
fi
cells=$out/asap7_cells.v
if [ ! -s $cells ]; then
  yosys -q -l $out/cells.log -p "
      read_liberty -ignore_miss_func $(echo $libs)
      opt_clean -purge
      write_verilog -noattr $out/asap7_cells_yosys.v" > /dev/null \
    && python3 scripts/scan_shift.py models $out/asap7_cells_yosys.v $cells \
    || { rm -f $cells; echo "bist_gate: cell models not written" >&2; exit 1; }
fi
models="tb/models/asap7_icg.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v"

# Taps, fill and decap have no connection and no model, and a million empty
# instances cost the compiler memory, so they are dropped.
for level in tile slice; do
  netlist=$tile_netlist
  [ $level = slice ] && netlist=$slice_netlist
  grep -Ev '^\s*\w+\s+\S+\s*\(\);\s*$' $netlist > $out/$level.v || { echo "bist_gate: $netlist not read" >&2; exit 1; }
done
python3 scripts/scan_shift.py stubs $out/stubs.v --netlists $out/tile.v $out/slice.v --models $cells $models \
  || { echo "bist_gate: a cell of the netlists has no model" >&2; exit 1; }

# compile
compile_start=$(date +%s)
timeout $limit iverilog -g2012 -o $out/sim.vvp -s bist_gate_tb tb/bist_gate_tb.sv $out/tile.v $out/slice.v \
  $cells $out/stubs.v $models > $out/compile.log 2>&1
status=$?
compile_end=$(date +%s)
if [ $status -ne 0 ] || [ ! -s $out/sim.vvp ]; then
  tail -n 20 $out/compile.log
  [ $status -eq 124 ] && echo "bist_gate: compilation timed out after $limit s" >&2
  echo "bist_gate: compilation failed" >&2
  exit 1
fi
echo "bist_gate: compiled in $((compile_end - compile_start)) s"

# simulations
# The clean run polls STATUS alone, as the tile testbench does, so its
# bist_cycles compares with the RTL figure. The fault runs also try a run
# start, a second BIST start and a distance read during BIST.
names=(clean)
arguments=("+expect_fail=0000000000000000")
for fault in "${faults[@]}"; do
  fault_setup "$fault"
  names+=("fault_$fault_name")
  arguments+=("+expect_fail=$fault_expect $fault_args +refusals")
done

rm -f $out/*.status
run_one() {
  local name=$1 plusargs
  local begin=$(date +%s)
  # split without globbing, since the fault names hold brackets
  read -ra plusargs <<< "$2"
  timeout $limit vvp -n $out/sim.vvp "${plusargs[@]}" > $out/$name.log 2>&1
  echo "$? $(( $(date +%s) - begin ))" > $out/$name.status
}
for index in "${!names[@]}"; do
  while [ $(jobs -rp | wc -l) -ge $jobs ]; do
    sleep 5
  done
  run_one ${names[$index]} "${arguments[$index]}" &
done
wait

# results
failed=0
summary=$out/summary.txt
: > $summary
for index in "${!names[@]}"; do
  name=${names[$index]}
  expect=0000000000000000
  path=""
  if [ $index -gt 0 ]; then
    fault_setup "${faults[$((index - 1))]}"
    expect=$fault_expect
    path=$fault_path
  fi
  read -r status seconds < $out/$name.status 2>/dev/null || { status=1; seconds=0; }
  if [ "$status" = 124 ]; then
    echo "bist_gate: $name timed out after $limit s"
    failed=1
    continue
  fi
  if [ "$status" != 0 ]; then
    echo "bist_gate: $name ended with status $status"
    tail -n 5 $out/$name.log
    failed=1
    continue
  fi
  if ! check_log $out/$name.log $expect "$path"; then
    failed=1
    continue
  fi
  figure=$(sed -n 's/^FIGURE bist_cycles //p' $out/$name.log)
  if [ $index -eq 0 ]; then
    echo "$name: pass, no fail bit, bist_cycles $figure, simulation $seconds s" | tee -a $summary
    grep '^FIGURE' $out/$name.log | tee -a $summary
  else
    echo "$name: fault in $path found at fail bit $fault_bit (0x$expect) and no other, refusals checked," \
      "simulation $seconds s" | tee -a $summary
  fi
done
echo "compile $((compile_end - compile_start)) s, in all $(( $(date +%s) - start )) s" | tee -a $summary

if [ $failed -ne 0 ]; then
  echo "BIST GATE FAIL" >&2
  exit 1
fi
plural=""
[ ${#faults[@]} -gt 1 ] && plural=s
echo "BIST GATE PASS (clean run and ${#faults[@]} planted fault$plural)"
