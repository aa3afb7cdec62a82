#!/usr/bin/env bash
# Full build and sign-off
# Runs every level to GDS and its views, the sign-off command on each level,
# and the project's own checks on the final databases; then the 1.06 GHz ECO
# rounds on copies of the routed bases (flow/eco.mk), their hand-off views,
# sign-off runs and own checks. Every step runs even when an earlier one
# fails, and the summary gives each step's result and time.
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

# Floorplan, scan target and SLVT checks on a level's final database
# The engine's final database is its threshold swap's, the top's its ECO stage's
level_checks() {
  local level=$1 final=$2 tag=${3:+_$3}
  step ${level}${tag}_floorplan env LEVEL=$level CHECK_DB="$build/$level/$final" \
    CHECK_CHAINS="$build/$level/scan_chains.txt" \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  step ${level}${tag}_slvt env CHECK_DB="$build/$level/$final" \
    openroad -no_init -no_splash -exit scripts/check_slvt.tcl
}

# The engine to global route and its early views, beside the top's synthesis
# and the four-state run, which reads only the RTL
top_threads=${TOP_THREADS:-7}
( step top_synth make top-synth NUM_THREADS=2 ) &
synth_job=$!
( step fourstate make fourstate ) &
fourstate_job=$!
step engine_early make engine-early-views NUM_THREADS="$threads"
wait $synth_job

# The engine's routes, final views and hand-off files, then its sign-off
# run, own checks and ECO round (with its views, hand-off files, sign-off
# run and checks), beside the top on the early views up to its final stage
# and then its ECO stage, which starts once the engine's final views are in
done_flag=$logs/engine_views.done
rm -f "$done_flag"
(
  step engine make engine engine-handoff NUM_THREADS="$threads"
  touch "$done_flag"
  step engine_signoff signoff run signoff/sce_engine.toml -j 4 --out "$build/signoff/sce_engine"
  step scan_shift_engine make scan-shift-final-engine
  level_checks sce_engine 9_swap.odb
  step engine_eco make engine-timing-eco engine-eco-handoff NUM_THREADS=4
  step engine_eco_signoff make engine-eco-signoff NUM_THREADS=4
  step scan_shift_eco_engine make scan-shift-eco-engine
  level_checks sce_engine 9_eco1.odb eco
) &
engine_job=$!
step top_routed make "$build/sce_top/7_final.odb" TOP_THREADS="$top_threads"
while [ ! -e "$done_flag" ] && kill -0 $engine_job 2>/dev/null; do
  sleep 20
done
step top make top-final top-views NUM_THREADS=10 TOP_THREADS=10
# The top's ECO round reads the engine's ECO views
wait $engine_job

# The top's sign-off run beside its own checks and beside its ECO round on
# the engine's ECO views, the round's GDS, views and sign-off run; then the
# checks that read both levels' sign-off runs
(
  step scan_shift_top make scan-shift-final-top
  level_checks sce_top 8_eco.odb
) &
top_checks_job=$!
(
  step top_eco make top-timing-eco top-eco-views TOP_THREADS=4 HANDOFF_THREADS=4
  step top_eco_signoff make top-eco-signoff NUM_THREADS=6
  step scan_shift_eco_top make scan-shift-eco-top
  level_checks sce_top 9_eco2.odb eco
) &
top_eco_job=$!
step top_signoff signoff run signoff/sce_top.toml -j 8 --out "$build/signoff/sce_top"
wait $top_checks_job
( step ir_estimate make ir-estimate ) &
ir_job=$!
step flat_timing make flat-timing
wait $ir_job $top_eco_job
( step ir_estimate_eco make ir-estimate-eco ) &
ir_eco_job=$!
step flat_timing_eco make flat-timing-eco
step handoff_sets make handoff-sets
wait $ir_eco_job $fourstate_job

failed=$(grep -c '^[^ ]* *FAIL ' "$summary")
echo "signoff: $failed steps failed, $(($(date +%s) - started)) s in all" | tee -a "$summary"
[ "$failed" -eq 0 ]
