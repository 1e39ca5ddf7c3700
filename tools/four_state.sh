#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# RTL_DIR points the check at another copy of the RTL, which is how a planted fault is shown to fail.
rtl_dir=${RTL_DIR:-rtl}
out=${OUT_DIR:-build/four_state}
kit_cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_simple=${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$out"

# List the sources in the order of design.json
python3 - "$rtl_dir" > "$out/files.f" <<'EOF'
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
EOF
for file in "$kit_cells" "$kit_simple" macros/*.sv $(cat "$out/files.f") tb/four_state_tb.sv; do
  test -f "$file" || { echo "four_state: missing $file"; echo "FOUR STATE FAIL"; exit 1; }
done

# Simulate in four states from an unknown start
echo "four_state: simulating $rtl_dir through reset"
status=0
poppy sim -nospecify --top four_state_tb --seed 1 \
  "$kit_cells" "$kit_simple" macros/*.sv $(cat "$out/files.f") tb/four_state_tb.sv > "$out/sim.log" 2>&1 || status=$?
grep -E "four_state_tb:|unknown|Error|error" "$out/sim.log" | head -20 || true

# Pass only on the bench's own verdict and a clean exit
if [ "$status" -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$out/sim.log"; then
  echo "four_state: FAIL (simulator exit $status, log $out/sim.log)"
  exit 1
fi
echo "four_state: PASS"
