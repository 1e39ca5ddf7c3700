#!/usr/bin/env bash
# Differences between two synthesized netlists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
echo "eco_diff: $golden against $candidate in $work"

# DESIGN_JSON names the design file of a derivative, whose macros the netlists hold
design=${DESIGN_JSON:-design.json}
[[ $design = /* ]] || design=$root/$design
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design") || exit 3

# Collect the libraries at SS, standard cells first
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    libs+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
for macro in $macros; do
    libs+=("$lib_dir/$macro.lib")
done

# Compare register by register and list the points that differ
# New registers have no partner, so the run ends inconclusive by design; its diagnosis lists the common points
# whose logic changed, and the cone script adds the points that read a new register.
{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: 'spgemm_engine'"
    echo "verilog_design2_top: 'spgemm_engine'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "registers: paired"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    echo "search: points"
    echo "threads: 4"
    echo "budget_wall_s: 900"
    echo "max_reported_differences: 1000"
    echo "report_json: report.json"
    echo "log_file: diff.log"
} > "$work/job.yaml"

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep 'diagnosis:' diff.log | cut -c1-400 || true
case $status in
    0) echo "eco_diff: the netlists are equal" ;;
    1|2) echo "eco_diff: differences listed in $work/report.json (exit $status)" ;;
    *) echo "eco_diff: FAIL, no comparison (exit $status, see $work/diff.log)"; exit $status ;;
esac
