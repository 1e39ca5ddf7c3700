#!/usr/bin/env bash
# Macro clock gate check
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# RTL_DIR points the check at another copy of the RTL, which is how an open gate is shown to fail, and TB_DIR at
# the bench of that copy.
rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
out=${OUT_DIR:-build/macro_gate}
threads=${THREADS:-4}
kit_cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_simple=${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$out"

# List the sources in the order of design.json
python3 - "$rtl_dir" > "$out/files.f" <<'EOF'
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(name.replace("rtl/", sys.argv[1] + "/", 1))
EOF
benches="$tb_dir/spgemm_tb.sv $tb_dir/macro_gate_monitor.sv $tb_dir/macro_gate_tb.sv"
for file in "$kit_cells" "$kit_simple" macros/*.sv $(cat "$out/files.f") $benches; do
  test -f "$file" || { echo "macro_gate: missing $file"; echo "MACRO GATE FAIL"; exit 1; }
done

# Run the workload with a monitor on every macro clock pin
# Every register starts at 0, as in the sign-off's two-state run. From an unknown start the release 1.2 bench
# fails at about 34 ns, because its ring reset monitor reads ring_out_first one edge before the reset reaches it
# (Design review, R12-10).
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
echo "macro_gate: simulating the workload on $rtl_dir at $period ns"
start=$SECONDS
status=0
poppy sim -nospecify --x-initial 0 --top macro_gate_tb --seed 1 --threads "$threads" --build-threads "$threads" \
  "$kit_cells" "$kit_simple" macros/*.sv $(cat "$out/files.f") $benches \
  +test=workload +period_ns="$period" > "$out/sim.log" 2>&1 || status=$?
grep -E "^macro_gate_tb:|^MACRO GATE|^BENCH|ERROR|Error|error" "$out/sim.log" | head -40 || true
echo "macro_gate: simulation took $((SECONDS - start)) s"

# Pass only on both verdicts and a clean exit
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$out/sim.log" || ! grep -q "^MACRO GATE PASS" "$out/sim.log"; then
  echo "macro_gate: FAIL (simulator exit $status, log $out/sim.log)"
  exit 1
fi
echo "macro_gate: PASS"
