#!/usr/bin/env bash
# Engine parasitics cut short
# Usage: tests/cases/flat_engine_truncated_spef.sh ENGINE_SIGNOFF TOP_SIGNOFF WORK
# The SS parasitics stop after half their nets, at a net's start, so the file
# still parses and only the annotation check can catch it.
set -euo pipefail
source=$1
work=$3
rm -rf "$work"
mkdir -p "$work/layout" "$work/parasitics"
ln -s "$source/layout/final.v" "$work/layout/final.v"

# cut the SPEF
nets=$(grep -c '^\*D_NET' "$source/parasitics/SS.spef")
keep=$((nets / 2))
awk -v keep=$keep '/^\*D_NET/ && ++count > keep { exit } { print }' "$source/parasitics/SS.spef" > "$work/parasitics/SS.spef"
echo "case: SS.spef keeps $keep of $nets nets"

# time the engine alone at SS in function mode
status=0
FLAT_BUILD=$work/run FLAT_MODES=func FLAT_CORNERS=SS scripts/flat_timing.sh --engine "$work" > "$work/run.log" 2>&1 || status=$?
grep -e '^flat: func SS parasitics' -e '^flat: FAIL' -e '^flat: PASS' "$work/run.log"
[ $status -ne 0 ] && grep -q '^flat: FAIL (.*parasitics: [0-9]* driven nets without parasitics' "$work/run.log"
