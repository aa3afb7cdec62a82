#!/usr/bin/env bash
# Engine netlist with a cell the kit lacks
# Usage: tests/cases/flat_engine_missing_cell.sh ENGINE_SIGNOFF TOP_SIGNOFF WORK
# One scan flop's master is renamed, so the link must stop on it.
set -euo pipefail
source=$1
work=$3
rm -rf "$work"
mkdir -p "$work/layout" "$work/parasitics"
ln -s "$source/parasitics/SS.spef" "$work/parasitics/SS.spef"

# rename the first scan flop's master
sed '0,/^ *SDFHx1_ASAP7_75t_L /s//    SDFHx1_ASAP7_75t_MISSING /' "$source/layout/final.v" > "$work/layout/final.v"
renamed=$(grep -c 'SDFHx1_ASAP7_75t_MISSING' "$work/layout/final.v")
echo "case: $renamed flop renamed to SDFHx1_ASAP7_75t_MISSING"
[ "$renamed" -eq 1 ]

# time the engine alone at SS in function mode
status=0
FLAT_BUILD=$work/run FLAT_MODES=func FLAT_CORNERS=SS scripts/flat_timing.sh --engine "$work" > "$work/run.log" 2>&1 || status=$?
grep -e '^flat-fault:' -e '^flat: FAIL' -e '^flat: PASS' "$work/run.log"
[ $status -ne 0 ] && grep -q '^flat: FAIL (.*link of sce_engine' "$work/run.log"
