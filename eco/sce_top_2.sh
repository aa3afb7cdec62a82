#!/usr/bin/env bash
# sce_top timing ECO round 2, with a route from the guides if its session dies
# Runs eco/sce_top_2.tcl; if that process ends while its route runs (it
# leaves 9_eco2_routing.flag), eco/sce_top_2_full.tcl routes the edited
# database in full in a session of its own. A failure anywhere else fails
# the round. LEVEL_DIR, SETTINGS, NUM_THREADS and CLK_PERIOD come from the
# build.
set -uo pipefail
level_dir=$LEVEL_DIR
flag=$level_dir/9_eco2_routing.flag
rm -f "$flag" "$level_dir/9_eco2_edited.odb"
if LEVEL=sce_top openroad -no_init -no_splash -exit -threads "$NUM_THREADS" \
    -log "$level_dir/logs/9_eco2.log" eco/sce_top_2.tcl > /dev/null; then
  rm -f "$level_dir/9_eco2_edited.odb"
  exit 0
fi
if [ ! -f "$flag" ] || [ ! -f "$level_dir/9_eco2_edited.odb" ]; then
  tail -20 "$level_dir/logs/9_eco2.log"
  exit 1
fi
echo "eco: round 2's session ended in its route ($(grep -m1 -o 'ERROR [A-Z]*-[0-9]*.*' "$level_dir/logs/9_eco2.log" || echo 'no error line')); the whole top is routed in a session of its own"
rm -f "$flag"
if LEVEL=sce_top openroad -no_init -no_splash -exit -threads "$NUM_THREADS" \
    -log "$level_dir/logs/9_eco2_full.log" eco/sce_top_2_full.tcl > /dev/null; then
  rm -f "$level_dir/9_eco2_edited.odb"
  exit 0
fi
tail -20 "$level_dir/logs/9_eco2_full.log"
exit 1
