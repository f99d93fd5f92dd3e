# Shared steps of the gate-level checks. The caller sets name, then out and start before sim_run.

sram_models=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v)

# arguments and tools
sim_setup() {
  selftest=0
  case "${1:-}" in
    "") ;;
    --selftest) selftest=1 ;;
    *) echo "usage: scripts/$name.sh [--selftest]" >&2; exit 1 ;;
  esac

  require_tools yosys iverilog vvp python3
}

require_tools() {
  local tool
  for tool in "$@"; do
    if ! command -v "$tool" >/dev/null 2>&1; then
      echo "$name: $tool is not on PATH" >&2
      exit 1
    fi
  done
}

# testbench against the SRAM models, stopping unless the done line is logged
sim_run() {
  local top=$1 prefix=$2 status
  shift 2
  if ! iverilog -g2012 -o $out/sim.vvp -s $top "$@" "${sram_models[@]}" > $out/compile.log 2>&1; then
    cat $out/compile.log
    echo "$name: compilation failed" >&2
    exit 1
  fi
  vvp -n $out/sim.vvp > $out/sim.log 2>&1
  status=$?
  grep "^$prefix" $out/sim.log
  echo "$name: $(( $(date +%s) - start )) s"

  if [ $status -ne 0 ] || ! grep -q "^$prefix: done" $out/sim.log; then
    tail -n 20 $out/sim.log
    echo "$name: simulation did not finish" >&2
    exit 1
  fi
}

# verdict from the log
sim_verdict() {
  local pattern=$1 pass=$2 fail=$3
  if grep -q "$pattern" $out/sim.log; then
    echo "$pass"
    exit 0
  fi
  echo "$fail" >&2
  exit 1
}
