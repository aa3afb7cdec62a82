#!/usr/bin/env bash
# Local bench runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build/logs"
cd "$root"

# patch the kit's macro models, whose writes OR into the old word
for name in fakeram_256x128 fakeram7_256x32; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$name.v" > "$build/$name.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$build/$name.v" || { echo "cannot patch $name.v"; exit 1; }
done

# take the RTL from rtl/, or SCE_RTL for a stand-in
rtl=${SCE_RTL:-"rtl/sce_pkg.sv $(ls rtl/*.sv | grep -v sce_pkg.sv)"}

# build, with the probes that sign-off's bench leaves out
echo "building the bench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module sce_top_tb \
  --timescale 1ns/1ps -Mdir "$build/obj" -o sce_top_tb \
  "$build/fakeram_256x128.v" "$build/fakeram7_256x32.v" macros/fakeram7_64x256.v macros/fakeram7_128x64.v \
  tb/models/*.sv $rtl tb/sce_top_tb.sv tb/sce_top_probes.sv > "$build/logs/build.log" 2>&1 || { tail -30 "$build/logs/build.log"; exit 1; }

# run
tests=${*:-workload masks stalls apb reset_clk reset_apb reset_random sweep_start sweep_done capture reset_apb_access reset_apb_start}
status=0
for test in $tests; do
  start=$(date +%s.%N)
  "$build/obj/sce_top_tb" +test=$test +probes +period_ns=0.9804 > "$build/logs/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$build/logs/$test.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e '%Error' "$build/logs/$test.log"; then
    printf '%-16s PASS %6.1f s\n' "$test" "$seconds"
  else
    printf '%-16s FAIL %6.1f s\n' "$test" "$seconds"
    grep -m 5 -e "BENCH FAIL" -e '%Error' "$build/logs/$test.log" || tail -n 3 "$build/logs/$test.log"
    status=1
  fi
done
exit $status
