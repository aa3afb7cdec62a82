#!/usr/bin/env bash
# Flat timing over both levels
# Usage: scripts/flat_timing.sh [ENGINE_SIGNOFF [TOP_SIGNOFF]]
#        scripts/flat_timing.sh --engine [ENGINE_SIGNOFF]
#        scripts/flat_timing.sh --bad [ENGINE_SIGNOFF [TOP_SIGNOFF]]
# Each folder is the output of a level's 'signoff run'.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${FLAT_BUILD:-$root/build/flat}
limit=${FLAT_TIMEOUT:-1800}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
period=${FLAT_PERIOD:-980.4}

level=top
case ${1:-} in
  --engine)
    level=engine
    shift
    ;;
  --bad)
    shift
    engine_dir=$(realpath -m "${1:-build/signoff/sce_engine}")
    top_dir=$(realpath -m "${2:-build/signoff/sce_top}")
    cases=(tests/cases/flat_*.sh)
    failed=0
    for case in "${cases[@]}"; do
      name=$(basename "$case" .sh)
      echo "bad case: $name"
      if bash "$case" "$engine_dir" "$top_dir" "$build/bad/$name"; then
        echo "flat-bad: $name failed as it must"
      else
        echo "flat-bad: $name was not caught"
        failed=$((failed + 1))
      fi
    done
    if [ "$failed" -gt 0 ]; then
      echo "flat-bad: FAIL ($failed of ${#cases[@]} bad cases passed the check)"
      exit 1
    fi
    echo "flat-bad: PASS (${#cases[@]} bad cases failed the check)"
    exit 0
    ;;
esac
engine_dir=$(realpath -m "${1:-build/signoff/sce_engine}")
top_dir=$(realpath -m "${2:-build/signoff/sce_top}")
build=$build/$level
mkdir -p "$build"

# Check the inputs
reasons=()
folders=("$engine_dir")
[ "$level" = top ] && folders+=("$top_dir")
for folder in "${folders[@]}"; do
  echo "input: $folder"
  for file in layout/final.v $(for corner in $corners; do echo "parasitics/$corner.spef"; done); do
    if [ -s "$folder/$file" ]; then
      ls -lL --time-style=+%F.%R "$folder/$file" | awk '{ print "  " $6, $5, $7 }'
    else
      reasons+=("missing $folder/$file")
    fi
  done
done
if [ ${#reasons[@]} -gt 0 ]; then
  printf 'flat-fault: %s\n' "${reasons[@]}"
  echo "flat: FAIL ($(IFS=';'; echo "${reasons[*]}" | sed 's/;/; /g'))"
  exit 1
fi

# Copy the kit's sequential cells for each corner
# The condition on the clock gates' CLK to GCLK fall arc goes. With SE held
# at 1 in shift mode, OpenSTA disables that arc and every register behind a
# gate loses its clock, so shift paths would go unchecked.
libraries=$(dirname "$build")/lib
mkdir -p "$libraries"
condition='when : "(ENA) + (!ENA \* SE)";'
for corner in $corners; do
  for vt in R L SL; do
    kit_file=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib 2>/dev/null | head -n 1)
    if [ -z "$kit_file" ]; then
      echo "flat: FAIL (no sequential Liberty for $vt $corner in the kit)"
      exit 1
    fi
    copy=$libraries/$(basename "$kit_file")
    gates=$(grep -c "^ *$condition\$" "$kit_file")
    sed "s/^\( *\)$condition\$/\1/" "$kit_file" > "$copy.part"
    if [ "$gates" -eq 0 ] || grep -q "^ *$condition\$" "$copy.part"; then
      echo "flat: FAIL (the clock gates' arc condition in $kit_file was not found or not removed)"
      exit 1
    fi
    mv "$copy.part" "$copy"
  done
done
echo "liberty: clock-gate arcs freed in $libraries ($gates gates a file)"

# Run one sta session a mode and corner, two side by side
# OpenSTA times mostly on one thread, so two sessions of one thread each keep
# within two cores.
run_session() {
  local mode=$1 corner=$2
  local out=$build/${mode}_$corner
  mkdir -p "$out"
  rm -f "$out/status"
  FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_PERIOD=$period \
    FLAT_ENGINE_DIR=$engine_dir FLAT_TOP_DIR=$top_dir FLAT_UNANNOTATED_MAX=${FLAT_UNANNOTATED_MAX:-0} FLAT_LIB_DIR=$libraries \
    timeout --kill-after=30 "$limit" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    > "$out/sta.log" 2>&1
  echo $? > "$out/status"
}

sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("$mode $corner")
  done
done
started=$(date +%s)
running=0
for session in "${sessions[@]}"; do
  if [ $running -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
  echo "session: $session started"
  run_session $session &
  running=$((running + 1))
done
wait
echo "sessions: ${#sessions[@]} done in $(( $(date +%s) - started )) s"

# Collect each session's figures and faults
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  out=$build/${mode}_$corner
  log=$out/sta.log
  status=$(cat "$out/status" 2>/dev/null || echo none)
  echo "session: $session (log $log)"
  grep -e '^flat:' -e '^flat-path:' -e '^flat-fault:' "$log" | sed 's/^flat-path: /  /'
  while IFS= read -r line; do
    reasons+=("${line#flat-fault: }")
  done < <(grep '^flat-fault:' "$log")
  if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    reasons+=("$session timed out after $limit s")
    continue
  elif grep -q "^flat-session: $session stopped" "$log"; then
    continue
  elif ! grep -q "^flat-session: $session done" "$log"; then
    reasons+=("$session did not finish (status $status): $(grep -v '^progress' "$log" | tail -n 1)")
    continue
  elif [ "$status" != 0 ] && ! grep -q '^flat-fault:' "$log"; then
    reasons+=("$session ended with status $status")
  fi
  checks="hold"
  [ "$corner" != FF ] && checks="setup hold"
  for check in $checks; do
    if ! grep -q "^flat: $session $check wns_ps -\?[0-9.]* tns_ps -\?[0-9.]* endpoints [0-9]*$" "$log"; then
      reasons+=("$session $check: no summary line")
    fi
  done
done
echo "flat: note SRAM arcs come from the kit's typical-only fakeram views, so figures through an SRAM are estimates"
if [ "$level" = engine ]; then
  echo "flat: note sce_engine is timed alone with constraints/sce_engine.sdc, so no boundary is crossed"
fi

# A run of fewer modes or corners never passes
if [ "$modes" != "func shift" ] || [ "$corners" != "SS FF" ]; then
  reasons+=("only $modes at $corners timed")
fi
if [ ${#reasons[@]} -eq 0 ]; then
  echo "flat: PASS"
  exit 0
fi

# Name each fault once, with the sessions that met it
declare -A met_in=()
faults=()
for reason in "${reasons[@]}"; do
  read -r mode corner text <<< "$reason"
  if [[ " ${sessions[*]} " != *" $mode $corner "* ]]; then
    text=$reason
    mode=""
  fi
  if [ -z "${met_in[$text]+set}" ]; then
    faults+=("$text")
    met_in[$text]=""
  fi
  [ -n "$mode" ] && met_in[$text]+="${met_in[$text]:+, }$mode $corner"
done
summary=()
for text in "${faults[@]}"; do
  summary+=("$text${met_in[$text]:+ (${met_in[$text]})}")
done
echo "flat: FAIL ($(IFS=';'; echo "${summary[*]}" | sed 's/;/; /g'))"
exit 1
