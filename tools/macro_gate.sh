#!/usr/bin/env bash
# Macro clock gate check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# RTL_DIR points the check at another copy of the RTL, which is how an open gate is shown to fail, and TB_DIR at
# the bench of that copy. DESIGN_JSON names the design file of a derivative and MACRO_GATE_BENCH its own list of
# gated pins, whose top is named after the file.
rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
design=${DESIGN_JSON:-design.json}
gate_bench=${MACRO_GATE_BENCH:-$tb_dir/macro_gate_tb.sv}
gate_top=$(basename "$gate_bench" .sv)
out=${OUT_DIR:-build/macro_gate}
threads=${THREADS:-4}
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
benches="$tb_dir/spgemm_tb.sv $tb_dir/macro_gate_monitor.sv $gate_bench"
for file in "$kit_cells" "$kit_simple" $(grep -v '^+define+' "$out/files.f") $benches; do
  test -f "$file" || { echo "macro_gate: missing $file"; echo "MACRO GATE FAIL"; exit 1; }
done

# Run the workload with a monitor on every macro clock pin
# Every register starts at 0, as in the sign-off's two-state run. From an unknown start the release 1.2 bench
# fails at about 34 ns, because its ring reset monitor reads ring_out_first one edge before the reset reaches it
# (Design review, R12-10).
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
echo "macro_gate: simulating the workload on $rtl_dir of $design at $period ns, bench $gate_top"
start=$SECONDS
status=0
poppy sim -nospecify --x-initial 0 --top "$gate_top" --seed 1 --threads "$threads" --build-threads "$threads" \
  "$kit_cells" "$kit_simple" $(cat "$out/files.f") $benches \
  +test=workload +period_ns="$period" > "$out/sim.log" 2>&1 || status=$?
grep -E "^$gate_top:|^MACRO GATE|^BENCH|ERROR|Error|error" "$out/sim.log" | head -40 || true
echo "macro_gate: simulation took $((SECONDS - start)) s"

# Pass only on both verdicts and a clean exit
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$out/sim.log" || ! grep -q "^MACRO GATE PASS" "$out/sim.log"; then
  echo "macro_gate: FAIL (simulator exit $status, log $out/sim.log)"
  exit 1
fi
echo "macro_gate: PASS"
