#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# RTL_DIR points the check at another copy of the RTL, which is how a planted fault is shown to fail, and
# DESIGN_JSON at the design file of a derivative.
rtl_dir=${RTL_DIR:-rtl}
design=${DESIGN_JSON:-design.json}
out=${OUT_DIR:-build/four_state}
kit_cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_simple=${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$out"

# List the macro models, the defines and the sources in the order of the design file
python3 - "$design" "$rtl_dir" > "$out/files.f" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["macros"]:
    print(f"macros/{name}.sv")
for define in design.get("defines") or []:
    print(f"+define+{define}")
for name in design["files"]:
    print(name.replace("rtl/", sys.argv[2] + "/", 1))
EOF
for file in "$kit_cells" "$kit_simple" $(grep -v '^+define+' "$out/files.f") tb/four_state_tb.sv; do
  test -f "$file" || { echo "four_state: missing $file"; echo "FOUR STATE FAIL"; exit 1; }
done

# Simulate in four states from an unknown start
echo "four_state: simulating $rtl_dir of $design through reset"
status=0
poppy sim -nospecify --top four_state_tb --seed 1 \
  "$kit_cells" "$kit_simple" $(cat "$out/files.f") tb/four_state_tb.sv > "$out/sim.log" 2>&1 || status=$?
grep -E "four_state_tb:|unknown|Error|error" "$out/sim.log" | head -20 || true

# Pass only on the bench's own verdict and a clean exit
if [ "$status" -ne 0 ] || ! grep -q "^FOUR STATE PASS" "$out/sim.log"; then
  echo "four_state: FAIL (simulator exit $status, log $out/sim.log)"
  exit 1
fi
echo "four_state: PASS"
