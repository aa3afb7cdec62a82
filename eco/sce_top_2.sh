#!/usr/bin/env bash
# sce_top timing ECO round 2: the edits, then held routes in sessions of their own
# eco/sce_top_2.tcl edits round 1's database and writes 9_eco2_edited.odb.
# eco/sce_top_2_route.tcl routes it with every other wire held; when the
# router's checker finds markers at the rerouted nets, the session stops
# and lists their nets, and the next session routes them too, from the
# same edited database, up to four sessions. A session that stops for any
# other cause, or lists no new net, fails the round. LEVEL_DIR, SETTINGS,
# NUM_THREADS, CLK_PERIOD and ENGINE_VIEWS come from the build.
set -uo pipefail
level_dir=$LEVEL_DIR
rip=$level_dir/9_eco2_rip_nets.txt
found=$level_dir/9_eco2_marker_nets.txt
rm -f "$level_dir/9_eco2_edited.odb" "$found"
: > "$rip"
if ! LEVEL=sce_top openroad -no_init -no_splash -exit -threads "$NUM_THREADS" \
    -log "$level_dir/logs/9_eco2.log" eco/sce_top_2.tcl > /dev/null; then
  tail -20 "$level_dir/logs/9_eco2.log"
  exit 1
fi
for try in 1 2 3 4; do
  log=$level_dir/logs/9_eco2_route$try.log
  rm -f "$found"
  if LEVEL=sce_top ECO_RIP_NETS=$rip ECO_MARKER_NETS=$found openroad -no_init -no_splash -exit \
      -threads "$NUM_THREADS" -log "$log" eco/sce_top_2_route.tcl > /dev/null; then
    rm -f "$level_dir/9_eco2_edited.odb"
    exit 0
  fi
  new=0
  if [ -s "$found" ]; then
    while IFS= read -r net; do
      if [ -n "$net" ] && ! grep -qxF -- "$net" "$rip"; then
        echo "$net" >> "$rip"
        new=1
      fi
    done < "$found"
  fi
  if [ "$new" = 0 ]; then
    tail -20 "$log"
    exit 1
  fi
  echo "eco: route session $try found markers; next session routes $(tr '\n' ' ' < "$rip")"
done
echo "eco: four route sessions found markers"
exit 1
