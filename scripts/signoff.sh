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

# The engine to global route and its early views, beside the top's synthesis
top_threads=${TOP_THREADS:-7}
( step top_synth make top-synth NUM_THREADS=2 ) &
synth_job=$!
step engine_early make engine-early-views NUM_THREADS="$threads"
wait $synth_job

# The engine's routes, ECO stages and final views, beside the top on the
# early views up to its final stage
( step engine make engine NUM_THREADS="$threads" ) &
engine_job=$!
step top_routed make "$build/sce_top/7_final.odb" TOP_THREADS="$top_threads"
wait $engine_job

# The top's ECO stage on the final views, its GDS and views, beside the
# engine's sign-off run
( step engine_signoff signoff run signoff/sce_engine.toml -j 4 --out "$build/signoff/sce_engine" ) &
engine_signoff_job=$!
step top make top-final top-views NUM_THREADS=10 TOP_THREADS=10
wait $engine_signoff_job
step top_signoff signoff run signoff/sce_top.toml -j 14 --out "$build/signoff/sce_top"

# Own checks on the final databases, side by side
checks=()
( step flat_timing make flat-timing ) &
checks+=($!)
( step ir_estimate make ir-estimate ) &
checks+=($!)
( step fourstate make fourstate ) &
checks+=($!)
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
wait "${checks[@]}"

failed=$(grep -c '^[^ ]* *FAIL ' "$summary")
echo "signoff: $failed steps failed, $(($(date +%s) - started)) s in all" | tee -a "$summary"
[ "$failed" -eq 0 ]
