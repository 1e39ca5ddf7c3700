#!/usr/bin/env bash
# Bench runs beyond the sign-off's twelve, in the project's simulator
# Usage: tools/bench_runs.sh 'PLUSARGS' ['PLUSARGS' ...]
# Each argument is one run of the locked bench, named after its plusargs as sign-off names its runs. Exit 0 when
# every run ends in BENCH PASS, 1 when some run ended in the bench's own BENCH FAIL (its watchdog included), and 2
# when a file is missing or a run crashed or printed no verdict.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 1 ]; then
  echo "usage: tools/bench_runs.sh 'PLUSARGS' ['PLUSARGS' ...]" >&2
  exit 2
fi

# RTL_DIR points the runs at another copy of the RTL, which is how a planted fault is shown to fail, and
# DESIGN_JSON at the design file of a derivative
rtl_dir=${RTL_DIR:-rtl}
design=${DESIGN_JSON:-design.json}
threads=${THREADS:-4}
out_root=${OUT_DIR:-build/bench_extra}
kit_cells=${FLOW_HOME:?FLOW_HOME must name the flow scripts folder}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_simple=${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$out_root"

# List the macro models, the defines and the sources in the order of the design file, and take the first clock's
# period, as sign-off adds it to every run
python3 - "$design" "$rtl_dir" > "$out_root/files.f" <<'EOF'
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
for file in "$kit_cells" "$kit_simple" $(grep -v '^+define+' "$out_root/files.f") tb/spgemm_tb.sv; do
  test -f "$file" || { echo "bench_runs: missing $file"; echo "bench_runs: ERROR"; exit 2; }
done

# Simulate each run from registers at 0, as the sign-off bench's two-state simulator starts
failed=0
broken=0
for plusargs in "$@"; do
  name=$(echo "$plusargs" | sed -E 's/^ *\+//; s/ +\+/,/g; s/ +$//')
  out=$out_root/$name
  mkdir -p "$out"
  echo "bench_runs: $rtl_dir of $design, $plusargs +period_ns=$period"
  status=0
  poppy sim -nospecify --top spgemm_tb --timescale 1ns/1ps --seed 1 --x-initial 0 \
    --threads "$threads" --build-threads "$threads" \
    "$kit_cells" "$kit_simple" $(cat "$out_root/files.f") tb/spgemm_tb.sv \
    $plusargs +period_ns="$period" > "$out/sim.log" 2>&1 || status=$?
  grep -E "^BENCH|FAIL|ERROR|watchdog" "$out/sim.log" | head -20 || true
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$out/sim.log" | tail -1 || true)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$out/sim.log"; then
    echo "bench_runs: PASS $name"
  elif [ "$verdict" = "BENCH FAIL" ]; then
    echo "bench_runs: FAIL $name (log $out/sim.log)"
    failed=1
  else
    echo "bench_runs: ERROR $name, simulator exit $status and no verdict of a finished run (log $out/sim.log)"
    broken=1
  fi
done

if [ "$broken" -ne 0 ]; then
  exit 2
fi
exit "$failed"
