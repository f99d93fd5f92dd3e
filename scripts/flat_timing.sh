#!/bin/bash
# Flat timing of sssp_tile with its eight slices, every mode at SS and FF

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
MODES="func shift bist"
CORNERS="ss ff"
JOBS=3
FIGURES="setup_wns setup_tns setup_violators hold_wns hold_violators insertion_max insertion_min skew skew_common"

usage() {
  cat <<EOF
usage: $0 --tile NETLIST --slice NETLIST [--tile-spef DIR --slice-spef DIR] [--ideal] [--jobs N] [--out DIR]
          [--modes "MODE ..."] [--corners "CORNER ..."]

Each spef DIR holds one CORNER.spef per corner (ss.spef, ff.spef). Without
them only pin loads are timed. --ideal keeps the clocks ideal, for netlists
that have no clock tree yet, and then no insertion or skew is measured.
Sessions run N at a time (default 3, at most 3), one thread each. A session
with parasitics takes about 10 GB, and the next one starts only while the
machine has 12 GB free beyond what the running ones will still take (4 GB
without parasitics). Reports go to OUT/MODE_CORNER.rpt and the figures to
OUT/summary.txt (default OUT: build/flat). Every mode (func shift bist) is
timed at every corner (ss ff) unless --modes or --corners name fewer.
EOF
  exit 2
}

tile_netlist=
slice_netlist=
tile_spef=
slice_spef=
ideal=0
out=$ROOT/build/flat
while [ $# -gt 0 ]; do
  case $1 in
    --tile) tile_netlist=$2; shift 2 ;;
    --slice) slice_netlist=$2; shift 2 ;;
    --tile-spef) tile_spef=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --ideal) ideal=1; shift ;;
    --jobs) JOBS=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --modes) MODES=$2; shift 2 ;;
    --corners) CORNERS=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$tile_netlist" ] && [ -n "$slice_netlist" ] || usage
[[ $JOBS =~ ^[1-3]$ ]] || usage
for mode in $MODES; do
  [[ $mode =~ ^(func|shift|bist)$ ]] || usage
done
for corner in $CORNERS; do
  [[ $corner =~ ^(ss|ff)$ ]] || usage
done
sessions=$(($(wc -w <<< "$MODES") * $(wc -w <<< "$CORNERS")))
[ $sessions -gt 0 ] || usage

# inputs
missing=0
for file in "$tile_netlist" "$slice_netlist"; do
  [ -f "$file" ] || { echo "missing netlist $file"; missing=1; }
done
# signoff names its SPEF files by corner in capitals (SS.spef)
spef_file() {
  if [ -f "$1/$2.spef" ]; then
    echo "$1/$2.spef"
  else
    echo "$1/${2^^}.spef"
  fi
}

if [ -n "$tile_spef$slice_spef" ]; then
  for corner in $CORNERS; do
    for file in "$(spef_file "$tile_spef" $corner)" "$(spef_file "$slice_spef" $corner)"; do
      [ -f "$file" ] || { echo "missing parasitics $file"; missing=1; }
    done
  done
fi
export LIB_DIR=${LIB_DIR:-$ROOT/build/platform/lib}
[ -f "$LIB_DIR/.done" ] || { echo "no Liberty in $LIB_DIR (make $LIB_DIR/.done)"; missing=1; }
[ $missing -eq 0 ] || exit 1

mkdir -p "$out"
out=$(cd "$out" && pwd)
tile_netlist=$(realpath -s "$tile_netlist")
slice_netlist=$(realpath -s "$slice_netlist")
[ -z "$tile_spef" ] || tile_spef=$(realpath -s "$tile_spef")
[ -z "$slice_spef" ] || slice_spef=$(realpath -s "$slice_spef")

# sessions
session() {
  local mode=$1 corner=$2
  local name=${mode}_${corner}
  local start=$SECONDS
  rm -f "$out/$name.rpt" "$out/$name.status"
  THREADS=1 \
  FLAT_MODE=$mode \
  FLAT_CORNER=$corner \
  FLAT_IDEAL=$ideal \
  FLAT_REPORT=$out/$name.rpt \
  FLAT_TILE_NETLIST=$tile_netlist \
  FLAT_SLICE_NETLIST=$slice_netlist \
  FLAT_TILE_SPEF=${tile_spef:+$(spef_file "$tile_spef" $corner)} \
  FLAT_SLICE_SPEF=${slice_spef:+$(spef_file "$slice_spef" $corner)} \
    sta -no_splash -exit "$ROOT/scripts/flat_timing.tcl" > "$out/$name.log" 2>&1
  local status=$?
  echo "elapsed $((SECONDS - start)) s" >> "$out/$name.log"
  echo $status > "$out/$name.status"
  echo "$name: exit $status after $((SECONDS - start)) s"
}

# The machine is shared with layout runs, so a session starts only when the
# memory left, less what the running sessions have yet to grow to, covers it.
if [ -n "$tile_spef" ]; then
  session_mb=12000
else
  session_mb=4000
fi
memory_free() {
  local available shortfall=0 job child rss
  available=$(awk '/^MemAvailable/ { print int($2 / 1024) }' /proc/meminfo)
  for job in $(jobs -rp); do
    for child in $(pgrep -P "$job"); do
      rss=$(awk '/^VmRSS/ { print int($2 / 1024) }' "/proc/$child/status" 2>/dev/null)
      rss=${rss:-0}
      if [ "$rss" -lt $session_mb ]; then
        shortfall=$((shortfall + session_mb - rss))
      fi
    done
  done
  [ $((available - shortfall)) -ge $session_mb ]
}

# On an interrupt the sessions go too, not only their subshells.
stop() {
  local sessions
  sessions=$(jobs -p | paste -sd,)
  if [ -n "$sessions" ]; then
    pkill -TERM -P "$sessions"
    kill $(jobs -p) 2>/dev/null
  fi
  exit 1
}
trap stop INT TERM
start=$SECONDS
for mode in $MODES; do
  for corner in $CORNERS; do
    while [ "$(jobs -rp | wc -l)" -ge $JOBS ]; do
      wait -n
    done
    waited=0
    until memory_free; do
      [ $waited -eq 1 ] || echo "${mode}_$corner: waiting for $session_mb MB of free memory"
      waited=1
      sleep 30
    done
    session "$mode" "$corner" &
  done
done
wait
elapsed=$((SECONDS - start))

# summary
failed=0
summary=$out/summary.txt
{
  echo "# Flat timing of sssp_tile, written by scripts/flat_timing.sh"
  echo "# tile netlist $tile_netlist"
  echo "# slice netlist $slice_netlist"
  if [ -n "$tile_spef" ]; then
    echo "# parasitics $tile_spef/CORNER.spef $slice_spef/CORNER.spef"
  else
    echo "# parasitics none"
  fi
  if [ $ideal -eq 1 ]; then
    echo "# clocks ideal"
  else
    echo "# clocks propagated"
  fi
  echo "# figures in ps. insertion_max is the latest late arrival of clk at a register or SRAM clock pin,"
  echo "# insertion_min the earliest early arrival, and skew their difference. skew_common is the worst"
  echo "# pair of sinks with the derate's spread on their common clock path taken back (scripts/clock_skew.py)."
  echo "# wall time $elapsed s for $MODES at $CORNERS, $JOBS sessions at a time"
} > "$summary"
table="mode corner $FIGURES"
for mode in $MODES; do
  for corner in $CORNERS; do
    name=${mode}_${corner}
    status=$(cat "$out/$name.status" 2>/dev/null)
    if [ "$status" != 0 ]; then
      echo "$name: FAIL: session exited with ${status:-no status}, see $out/$name.log"
      tail -n 5 "$out/$name.log"
      failed=1
      continue
    fi
    if [ ! -f "$out/$name.rpt" ]; then
      echo "$name: FAIL: no report $out/$name.rpt"
      failed=1
      continue
    fi
    line="$mode $corner"
    for figure in $FIGURES; do
      value=$(awk -v key="$figure" '$1 == "figure" && $2 == key { print $3 }' "$out/$name.rpt")
      pattern='^-?[0-9]+(\.[0-9]+)?$'
      if [ $ideal -eq 1 ] && [[ $figure == insertion_* || $figure == skew* ]]; then
        pattern='^ideal$'
      fi
      if ! [[ $value =~ $pattern ]]; then
        echo "$name: FAIL: figure $figure is '${value}' in $out/$name.rpt"
        failed=1
      fi
      line="$line ${value:-?}"
    done
    table="$table"$'\n'"$line"
  done
done
echo "$table" | column -t >> "$summary"
echo "$table" | column -t
echo "flat timing: $elapsed s, summary in $summary"
exit $failed
