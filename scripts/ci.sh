#!/bin/bash
# What CI runs on every landing, from the repository root
set -u
status=0
out=build/signoff

# function checks of both levels, with mutants, beside the slice flow
signoff run signoff/slice.toml --only lock,design,bench,mutants -j 4 --out $out/ci_slice > build/ci_slice.log 2>&1 &
slice_job=$!
signoff run signoff/tile.toml --only lock,design,bench,mutants -j 4 --out $out/ci_tile > build/ci_tile.log 2>&1 &
tile_job=$!

# line and branch coverage of the RTL over the bench's runs
{ scripts/coverage.sh && scripts/coverage.sh --selftest; } > build/ci_coverage.log 2>&1 &
coverage_job=$!

# both 12-cycle latencies end to end, and the monitors' refusal of a
# 3-cycle limit
{ scripts/latency_monitors.sh && scripts/latency_monitors.sh --selftest; } > build/ci_latency.log 2>&1 &
latency_job=$!

# slice through placement, then the floorplan and scan targets
if ! make place-slice THREADS=4; then
  echo "CI: slice flow failed"
  status=1
fi
if ! make synth-tile; then
  echo "CI: tile synthesis failed"
  status=1
fi
python3 scripts/check_floorplan.py --block slice --db build/slice/3_place.odb || status=1
make check-floorplan-selftest || status=1
python3 model/gen_cases.py --check || status=1

# the patch stage's SPEF pin mover, and its refusal of a move that finds no pin
scripts/spef_repin_selftest.sh || status=1

# the clock skew with the common path credited against a search over every
# pair, and the targets check's refusal of its bad inputs
python3 scripts/clock_skew.py --selftest || status=1
python3 scripts/check_targets.py --selftest || status=1

# the integration notes' pin table reader, and its refusal of damaged DEF
python3 scripts/pin_table.py --selftest || status=1

# four-state reset check, and its refusal of a flop without reset
scripts/reset_xcheck.sh || status=1
scripts/reset_xcheck.sh --selftest || status=1

# ring reset release with late synchronizer flops and the sources of every
# asynchronous control, and its refusal of the two earlier ring heads
{ scripts/ring_release.sh && scripts/ring_release.sh --selftest; } || status=1

# constraints and taps before routing
signoff run signoff/slice.toml --early build/slice/3_place.odb -j 2 --out $out/ci_slice_early || status=1
signoff run signoff/tile.toml --early build/tile/synth/synth.v -j 2 --out $out/ci_tile_early || status=1

wait $coverage_job || status=1
cat build/ci_coverage.log
wait $latency_job || status=1
cat build/ci_latency.log
wait $slice_job || status=1
cat build/ci_slice.log
wait $tile_job || status=1
cat build/ci_tile.log
exit $status
