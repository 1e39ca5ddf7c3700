#!/usr/bin/env bash
# Same-key write distances
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# RTL_DIR points the run at another copy of the RTL and TB_DIR at its bench, PLUSARGS picks the bench run, and
# DESIGN_JSON names the design file of a derivative
rtl_dir=${RTL_DIR:-rtl}
design=${DESIGN_JSON:-design.json}
tb_dir=${TB_DIR:-tb}
plusargs=${PLUSARGS:-+test=workload}
threads=${THREADS:-4}
name=$(echo "$plusargs" | sed -E 's/^ *\+//; s/ +\+/,/g; s/ +$//')
out=${OUT_DIR:-build/key_distance}/$name
kit_cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_simple=${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$out"

# List the macro models, the defines and the sources in the order of the design file, and take the run's clock
# period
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
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
for file in "$kit_cells" "$kit_simple" $(grep -v '^+define+' "$out/files.f") "$tb_dir/spgemm_tb.sv" "$tb_dir/key_distance_monitor.sv"; do
  test -f "$file" || { echo "key_distance: missing $file"; echo "key_distance: FAIL"; exit 1; }
done

# Simulate the bench run with the monitor bound into acc_ctrl
# Start registers at 0, as the sign-off bench's two-state simulator does. From an unknown start the release 1.2
# bench fails, because its ring reset monitor reads ring_out_first one edge before the reset reaches it (Design
# review, R12-10).
echo "key_distance: $rtl_dir of $design, $plusargs +period_ns=$period"
status=0
poppy sim -nospecify --top spgemm_tb --timescale 1ns/1ps --seed 1 --x-initial 0 \
  --threads "$threads" --build-threads "$threads" \
  "$kit_cells" "$kit_simple" $(cat "$out/files.f") "$tb_dir/spgemm_tb.sv" "$tb_dir/key_distance_monitor.sv" \
  $plusargs +period_ns="$period" > "$out/sim.log" 2>&1 || status=$?
grep -E "^key_distance:|^BENCH|ERROR" "$out/sim.log" | head -40 || true

# Pass only on a bench pass and drops that follow the rule
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$out/sim.log" || \
   ! grep -q "^key_distance: drops follow the rule" "$out/sim.log"; then
  echo "key_distance: FAIL (simulator exit $status, log $out/sim.log)"
  exit 1
fi
echo "key_distance: PASS"
