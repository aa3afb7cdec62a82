#!/usr/bin/env bash
# Scan shift run on the placed or final netlists
# Usage: scripts/scan_shift.sh [LEVEL ...]; SCAN_STAGE names the stage whose netlist is shifted: 9_swap for the final engine, 8_eco for the final top (default 4_place)
# SCAN_BREAK="CHAIN POSITION" joins that flop's SI to its predecessor's, to show a broken chain.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECKS_BUILD:-$root/build/checks}/scan
source_dir=${SCAN_SOURCE:-$root/build}
threads=${SCAN_THREADS:-4}
stage=${SCAN_STAGE:-4_place}
cd "$root"

fail() {
  echo "FAIL $*"
  exit 1
}

# Write the kit cells' models from Liberty
# Yosys leaves out the clock gates, whose Liberty function is a state table, so
# they get the latch model below.
models=$build/lib/cells.v
mkdir -p "$build/lib"
if [ ! -s "$models" ]; then
  echo "models: kit cells from the typical Liberty"
  nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
  reads=""
  for vt in R L SL; do
    for file in $nldm/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_TT_nldm_*.lib.gz $nldm/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_*.lib; do
      [ -f "$file" ] || fail "missing Liberty $file"
      name=$(basename "$file" .gz)
      if [[ $file == *.gz ]]; then
        zcat "$file" > "$build/lib/$name"
      else
        cp "$file" "$build/lib/$name"
      fi
      reads+="read_liberty -ignore_miss_func $build/lib/$name; "
    done
  done
  yosys -q -l "$build/lib/yosys.log" -p "$reads write_verilog -noattr $models.part" > /dev/null \
    || fail "yosys could not read the kit's Liberty"
  mv "$models.part" "$models"
fi

levels=${*:-sce_engine sce_top}
for level in $levels; do
  work=$build/$level
  mkdir -p "$work"
  echo "level: $level"

  # copy the placed database and its chains, which the flow may be rewriting
  database=$source_dir/$level/$stage.odb
  chains=$source_dir/$level/scan_chains.txt
  [ -f "$database" ] || fail "$level: no placed database $database"
  [ -f "$chains" ] || fail "$level: no chain file $chains"
  [ "$chains" -nt "$database" ] && fail "$level: $chains is newer than $database, so the placement is stale"
  cp "$database" "$work/source.odb"
  cp "$chains" "$work/scan_chains.txt"

  # write the netlist and black boxes for the macros and partitions
  SCAN_DB=$work/source.odb SCAN_CHAINS=$work/scan_chains.txt SCAN_NETLIST=$work/netlist.v SCAN_STUBS=$work/stubs.v \
    openroad -no_init -no_splash -exit -threads "$threads" -log "$work/netlist.log" scripts/scan_shift.tcl > "$work/netlist.out" 2>&1 \
    || { tail -n 20 "$work/netlist.out"; fail "$level: openroad could not write the netlist"; }
  grep '^netlist:' "$work/netlist.log"
  netlist=$work/netlist.v

  # model each clock gate as a latch on the enable or the test enable
  : > "$work/gates.v"
  for gate in $(grep -o '^ *ICGx[0-9a-zA-Z]*_ASAP7_75t_[RLS]*' "$netlist" | sort -u); do
    cat >> "$work/gates.v" <<EOF
module $gate (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
  done

  # list the chains from the file's header lines
  awk '$1 == "chain" {
         in_bit = $3; out_bit = $4
         gsub(/.*\[|\]/, "", in_bit); gsub(/.*\[|\]/, "", out_bit)
         print $2, in_bit, out_bit, $5
       }' "$work/scan_chains.txt" > "$work/chains.txt"
  [ -s "$work/chains.txt" ] || fail "$level: no chain in $chains"
  listed=$(awk '{ sum += $4 } END { print sum }' "$work/chains.txt")
  flops=$(grep -c '^ *SDFH' "$netlist" || true)
  echo "chains: $(wc -l < "$work/chains.txt") listed with $listed flops, $flops scan flops in the netlist"
  [ "$listed" -eq "$flops" ] || fail "$level: the chains hold $listed flops and the netlist $flops"

  # add the chains that run through partitions, each one stand-in flop long
  width=$(grep -o 'output \[[0-9]*:0\] scan_out' "$netlist" | grep -o '[0-9]*' | head -n 1)
  [ -n "$width" ] || fail "$level: no scan_out port in $netlist"
  if grep -q 'stage <= ~scan_in' "$work/stubs.v"; then
    through=0
    for bit in $(seq 0 "$width"); do
      if ! awk -v bit="$bit" '$2 == bit { found = 1 } END { exit !found }' "$work/chains.txt"; then
        echo "$bit $bit $bit 1" >> "$work/chains.txt"
        through=$((through + 1))
      fi
    done
    echo "chains: $through more through the partitions"
  fi

  # build and shift
  defines="-DDUT=$level -DCHAINS=$((width + 1))"
  [ "$level" = sce_top ] && defines+=" -DTOP_LEVEL"
  iverilog -g2012 $defines -o "$work/shift.vvp" -s scan_shift_tb \
    "$models" "$work/gates.v" "$work/stubs.v" "$netlist" tests/cases/scan_shift_tb.sv > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; fail "$level: the shift bench does not build"; }
  start=$(date +%s)
  status=0
  vvp -n "$work/shift.vvp" +chains="$work/chains.txt" > "$work/run.log" 2>&1 || status=$?
  cat "$work/run.log"
  echo "run time $(( $(date +%s) - start )) s"
  if [ $status -ne 0 ] || grep -q '^FAIL' "$work/run.log" || ! grep -q '^PASS .* chains flushed' "$work/run.log"; then
    fail "$level: scan shift"
  fi
done
echo "PASS scan shift on $levels"
