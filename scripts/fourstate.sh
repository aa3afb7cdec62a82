#!/usr/bin/env bash
# Four-state reset run
# Usage: scripts/fourstate.sh [RTL_FILE ...]
# A file given on the command line takes the place of the RTL file of the same name.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECKS_BUILD:-$root/build/checks}/fourstate
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build"
cd "$root"

# correct the kit's macro models, whose writes OR into the old word
# Icarus can't parse their specify blocks, which hold no delay, so those go too.
for name in fakeram_256x128 fakeram7_256x32; do
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' "$kit/$name.v" > "$build/$name.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/$name.v"; then
    echo "FAIL cannot correct the write of $kit/$name.v"
    exit 1
  fi
done

# take the RTL list from design.json
rtl=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "using $replacement in place of $file"
      file=$replacement
    fi
  done
  rtl+=("$file")
done

# build
echo "building the four-state bench with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb \
    "$build/fakeram_256x128.v" "$build/fakeram7_256x32.v" macros/fakeram7_*.v \
    tb/models/ICGx1_ASAP7_75t_R.sv "${rtl[@]}" tests/cases/fourstate_tb.sv > "$build/build.log" 2>&1; then
  grep -v '^.*: sorry: constant selects' "$build/build.log" | tail -n 20
  echo "FAIL four-state bench does not build"
  exit 1
fi

# run
echo "running"
start=$(date +%s)
status=0
vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
echo "run time $(( $(date +%s) - start )) s"
if [ $status -ne 0 ] || ! grep -q '^PASS ' "$build/run.log" || grep -q '^FAIL' "$build/run.log"; then
  echo "FAIL four-state run"
  exit 1
fi
echo "PASS four-state run"
