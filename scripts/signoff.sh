#!/usr/bin/env bash
# Full build and sign-off
# Runs every level to GDS and its views, the sign-off command on each level,
# and the project's own checks on the final databases. Every step runs even
# when an earlier one fails, and the summary gives each step's result and time.
set -uo pipefail
cd "$(dirname "$0")/.."

# The SDC signs off at 980.4 ps unless CLK_PERIOD is set, and make exports
# the flow's 943 ps: sign-off runs without it, and the flow's make steps set
# their own.
unset CLK_PERIOD

build=${BUILD:-build}
threads=${NUM_THREADS:-8}
logs=$build/signoff_logs
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"
started=$(date +%s)

# Run one step and record its result; the summary's FAIL lines are counted
# at the end, since steps also run in background subshells
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "signoff: $name"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local verdict=PASS
  [ $status -eq 0 ] || verdict=FAIL
  local last
  last=$(tail -n 1 "$logs/$name.log")
  printf '%-18s %s %6d s  %s\n' "$name" "$verdict" $(($(date +%s) - begin)) "$last" | tee -a "$summary"
}

# The engine to its GDS and final views; the top is built on those views
# (flow/top.mk says why not on the early ones from the engine's global
# route), beside the engine's sign-off run
top_threads=${TOP_THREADS:-$threads}
step engine make engine NUM_THREADS="$threads"
( step engine_signoff signoff run signoff/sce_engine.toml -j 4 --out "$build/signoff/sce_engine" ) &
engine_job=$!
step top make top-final top-views NUM_THREADS="$threads" TOP_THREADS="$top_threads"
wait $engine_job
step top_signoff signoff run signoff/sce_top.toml -j "$threads" --out "$build/signoff/sce_top"

# Own checks on the final databases
step flat_timing make flat-timing
step fourstate make fourstate
step scan_shift make scan-shift-final
# The engine's final database is its threshold swap's, the top's its ECO stage's
for level in sce_engine sce_top; do
  final=8_eco.odb
  [ "$level" = sce_engine ] && final=9_swap.odb
  step ${level}_floorplan env LEVEL=$level CHECK_DB="$build/$level/$final" \
    CHECK_CHAINS="$build/$level/scan_chains.txt" \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  step ${level}_slvt env CHECK_DB="$build/$level/$final" \
    openroad -no_init -no_splash -exit scripts/check_slvt.tcl
done

failed=$(grep -c '^[^ ]* *FAIL ' "$summary")
echo "signoff: $failed steps failed, $(($(date +%s) - started)) s in all" | tee -a "$summary"
[ "$failed" -eq 0 ]
