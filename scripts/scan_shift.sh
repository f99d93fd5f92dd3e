#!/bin/bash
# Gate-level scan shift of every chain of the slice or the tile
set -u
cd "$(dirname "$0")/.."
root=$PWD

usage() {
  echo "usage: scripts/scan_shift.sh [--selftest] slice|tile [NETLIST [SLICE_NETLIST]]" >&2
  echo "NETLIST defaults to build/<level>/6_final.v, or while that is missing or older" >&2
  echo "than the chain file to a netlist written from build/<level>/3_place.odb" >&2
  exit 1
}

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
level=${1:-}
case "$level" in
  slice) broken_port=5 ;;
  tile) broken_port=128 ;;
  *) usage ;;
esac

name=scan_shift
source scripts/sim_common.sh || exit 1
require_tools yosys iverilog vvp python3

work=build/scanshift
mkdir -p $work
start=$(date +%s)

# The final netlist, or one written from the placed database. A final netlist
# older than the chain file belongs to an earlier placement and is passed over.
default_netlist() {
  local block=$1
  if [ build/$block/6_final.v -nt build/$block/scan/chains.tsv ]; then
    echo build/$block/6_final.v
    return
  fi
  local placed=$work/${block}_place.v
  if [ ! -f $placed ] || [ build/$block/3_place.odb -nt $placed ]; then
    if ! command -v openroad >/dev/null 2>&1; then
      echo "scan_shift: openroad is not on PATH" >&2
      return 1
    fi
    printf 'read_db build/%s/3_place.odb\nwrite_verilog %s\n' $block $placed > $work/write_$block.tcl
    openroad -exit -no_splash $work/write_$block.tcl > $work/write_$block.log 2>&1 || return 1
  fi
  echo $placed
}

netlist=${2:-}
if [ -z "$netlist" ]; then
  netlist=$(default_netlist $level) || exit 1
fi
netlists=$netlist
if [ $level = tile ]; then
  slice_netlist=${3:-}
  if [ -z "$slice_netlist" ]; then
    slice_netlist=$(default_netlist slice) || exit 1
  fi
  netlists="$netlist $slice_netlist"
fi
for file in $netlists build/slice/scan/chains.tsv build/$level/scan/chains.tsv; do
  if [ ! -f $file ]; then
    echo "scan_shift: $file is missing" >&2
    exit 1
  fi
done
echo "scan_shift: $level from $netlists"

# cell models from the TT Liberty files of all three flavours
libs=$(ls build/platform/lib/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{L,R,SL}VT_TT_*.lib 2>/dev/null)
if [ -z "$libs" ]; then
  make "$root/build/platform/lib/.done" > $work/liberty.log 2>&1 || { cat $work/liberty.log; exit 1; }
  libs=$(ls build/platform/lib/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{L,R,SL}VT_TT_*.lib)
fi
cells=$work/asap7_cells.v
if [ ! -f $cells ]; then
  yosys -q -l $work/cells.log -p "
      read_liberty -ignore_miss_func $(echo $libs)
      opt_clean -purge
      write_verilog -noattr $work/asap7_cells_yosys.v" > /dev/null \
    && python3 scripts/scan_shift.py models $work/asap7_cells_yosys.v $cells \
    || { rm -f $cells; echo "scan_shift: cell models not written" >&2; exit 1; }
fi
models="tb/models/asap7_icg.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v"

out=$work/$level
if [ $selftest -eq 1 ]; then
  out=$work/$level/selftest
fi
mkdir -p $out
rm -f $out/trace.txt $out/failed.txt

# Chain files as they are now, in case a placement rewrites them meanwhile
cp build/slice/scan/chains.tsv $out/slice_chains.tsv
chains="--slice-chains $out/slice_chains.tsv"
if [ $level = tile ]; then
  cp build/tile/scan/chains.tsv $out/tile_chains.tsv
  chains="$chains --tile-chains $out/tile_chains.tsv"
fi

# Selftest: one flop in the middle of one chain has its SI tied to 0.
if [ $selftest -eq 1 ]; then
  python3 scripts/scan_shift.py $chains break $level $broken_port $netlist $out/broken.v || exit 1
  netlist=$out/broken.v
  netlists=$netlist
  if [ $level = tile ]; then
    netlists="$netlist $slice_netlist"
  fi
fi

python3 scripts/scan_shift.py stubs $out/stubs.v --netlists $netlists --models $cells $models || exit 1
cycles=$(python3 scripts/scan_shift.py $chains pattern $level $out/pattern.hex) || exit 1

# simulation
define=""
if [ $level = tile ]; then
  define=-DTILE
fi
compile_start=$(date +%s)
if ! iverilog -g2012 $define -o $out/sim.vvp -s scan_shift_tb tb/scan_shift_tb.v $netlists $cells $out/stubs.v $models \
    > $out/compile.log 2>&1; then
  tail -n 20 $out/compile.log
  echo "scan_shift: compilation failed" >&2
  exit 1
fi
run_start=$(date +%s)
vvp -n $out/sim.vvp +pattern=$out/pattern.hex +trace=$out/trace.txt +cycles=$cycles > $out/sim.log 2>&1
status=$?
end=$(date +%s)
echo "scan_shift: $cycles cycles, compile $(( run_start - compile_start )) s, simulation $(( end - run_start )) s, in all $(( end - start )) s"
if [ $status -ne 0 ] || ! grep -q '^SCANSHIFT: .* cycles shifted' $out/sim.log; then
  tail -n 20 $out/sim.log
  echo "scan_shift: simulation did not finish" >&2
  exit 1
fi

# The failed list is written only when every chain could be compared.
python3 scripts/scan_shift.py $chains check $level $out/pattern.hex $out/trace.txt $out/result.txt $out/failed.txt
check=$?
if [ ! -f $out/failed.txt ]; then
  echo "scan_shift: check did not run" >&2
  exit 1
fi

if [ $selftest -eq 1 ]; then
  if [ $check -eq 1 ] && [ "$(cat $out/failed.txt)" = "$broken_port" ]; then
    echo "SCAN SHIFT SELFTEST PASS: only port $broken_port failed"
    exit 0
  fi
  echo "SCAN SHIFT SELFTEST FAIL: failed ports $(echo $(cat $out/failed.txt)), expected $broken_port" >&2
  exit 1
fi

if [ $check -ne 0 ]; then
  echo "SCAN SHIFT FAIL ($level)" >&2
  exit 1
fi
echo "SCAN SHIFT PASS ($level, $(wc -l < $out/result.txt | awk '{print $1 - 1}') chains)"
