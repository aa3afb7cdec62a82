#!/usr/bin/env bash
# Top netlist with one partition renamed
# Usage: tests/cases/flat_top_renamed_engine.sh ENGINE_SIGNOFF TOP_SIGNOFF WORK
# The instance g_engine[3].u_engine gets another name in the netlist, so the
# top's SPEF names pins that no longer exist and the partition's own SPEF is
# read under the new path. The wires across that partition's boundary are
# then lost, and the run must fail on the parasitics.
set -euo pipefail
engine=$1
top=$2
work=$3
rm -rf "$work"
mkdir -p "$work/layout" "$work/parasitics"
ln -s "$top/parasitics/SS.spef" "$work/parasitics/SS.spef"

# rename the instance
sed 's/^\( *sce_engine \\g_engine\[3\]\.u_engine\) /\1_moved /' "$top/layout/final.v" > "$work/layout/final.v"
renamed=$(grep -c 'g_engine\[3\]\.u_engine_moved ' "$work/layout/final.v" || true)
echo "case: $renamed instance renamed to g_engine[3].u_engine_moved"
[ "$renamed" -eq 1 ]

# time both levels at SS in function mode
status=0
FLAT_BUILD=$work/run FLAT_MODES=func FLAT_CORNERS=SS scripts/flat_timing.sh "$engine" "$work" > "$work/run.log" 2>&1 || status=$?
grep -e '^flat: func SS parasitics' -e '^flat: FAIL' -e '^flat: PASS' "$work/run.log"
[ $status -ne 0 ] && grep -q '^flat: FAIL (.*\(read_spef .*warnings\|parasitics: [0-9]* driven nets\)' "$work/run.log"
