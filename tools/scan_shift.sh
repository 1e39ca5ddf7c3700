#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/standard/flow/place.v}
table=${2:-$root/build/standard/flow/scan_chains.tsv}
work=${SCAN_SIM_DIR:-$root/build/scan/sim}
mkdir -p "$work"
work=$(cd "$work" && pwd)
seed=${SCAN_SEED:-1}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# DESIGN_JSON names the design file of a derivative, whose macros the netlist holds
design=${DESIGN_JSON:-design.json}
[[ $design = /* ]] || design=$root/$design
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design") || exit 2

for input in "$netlist" "$table" "$root/tb/scan_shift_tb.sv" $(printf "$root/macros/%s.sv " $macros); do
  if [[ ! -s $input ]]; then
    echo "scan_shift: missing $input" >&2
    exit 2
  fi
done

# Count the chain lengths in the table
awk -F'\t' 'NR > 1 { count[$1]++ } END { for (chain = 0; chain < 17; chain++) printf "%x\n", count[chain] + 0 }' \
  "$table" > "$work/lengths.hex"
echo "scan_shift: chain lengths from $table:" \
  $(awk -F'\t' 'NR > 1 { count[$1]++ } END { for (chain = 0; chain < 17; chain++) printf "%d ", count[chain] + 0 }' "$table")

# Map every threshold flavour to the RVT models, which are the only ones the kit ships
# The flavours differ in timing only, and the simulation runs without delays.
sed -E 's/_ASAP7_75t_(SL|L)([ (])/_ASAP7_75t_R\2/g' "$netlist" > "$work/netlist.v"

# List the sources
{
  echo "$root/tb/scan_shift_tb.sv"
  echo "$work/netlist.v"
  for macro in $macros; do
    echo "$root/macros/$macro.sv"
  done
  for library in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    echo "-v $library"
  done
} > "$work/files.f"

# Compile and run four-state with the cells' delays and checks off
echo "scan_shift: simulating $netlist"
status=0
(cd "$work" && poppy sim -f files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify --seed "$seed" \
  +lengths="$work/lengths.hex" +seed="$seed") > "$work/sim.log" 2>&1 || status=$?
grep -E '^scan_shift:|rror' "$work/sim.log" | head -60 || true
if [[ $status -ne 0 ]] || ! grep -q '^scan_shift: all 17 chains passed' "$work/sim.log"; then
  echo "scan_shift: FAIL (exit $status, log in $work/sim.log)"
  exit 1
fi
echo "scan_shift: PASS"
