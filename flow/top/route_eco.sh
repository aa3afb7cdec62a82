#!/usr/bin/env bash
# Detailed route of the top's ECO stage, run again past DRT-1231
# Runs flow/top/8_eco_route.tcl on the database that flow/top/8_eco.tcl
# leaves. The router ends the process when a worker meets a pin without an
# access point (DRT-1231), so the stage cannot go on in that session: the
# pin goes into the list that the next session rips up, and the route runs
# again from the same database, up to four sessions. A session that stops
# for any other cause, or on a pin already listed, fails the stage.
# LEVEL_DIR, SETTINGS and NUM_THREADS come from the build.
set -uo pipefail
level_dir=$LEVEL_DIR
pins=$level_dir/8_eco_access_pins.txt
: > "$pins"
for try in 1 2 3 4; do
  log=$level_dir/logs/8_eco_route$try.log
  if LEVEL=sce_top ECO_ACCESS_PINS=$pins openroad -no_init -no_splash -exit -threads "$NUM_THREADS" \
      -log "$log" flow/top/8_eco_route.tcl > /dev/null; then
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    tail -20 "$log"
    exit 1
  fi
  if grep -qxF -- "$pin" "$pins"; then
    echo "route: session $try stopped with DRT-1231 on $pin again"
    exit 1
  fi
  echo "route: session $try stopped with DRT-1231 on $pin; its net loses its wires in the next"
  echo "$pin" >> "$pins"
done
echo "route: four sessions stopped with DRT-1231"
exit 1
