#!/usr/bin/env bash
# Mutant against original module, sequential proof
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tools/mutant_proof.sh MODULE PATCH [NAME]" >&2
    exit 4
fi
root=$(cd "$(dirname "$0")/.." && pwd)
module=$1
patch_file=$(realpath "$2")
name=${3:-$(basename "$patch_file" .patch)}
clock=${MUTANT_CLOCK:-clk}
reset=${MUTANT_RESET:-rst: 1}
reset_cycles=${MUTANT_RESET_CYCLES:-2}
threads=${MUTANT_THREADS:-4}

# DESIGN_JSON names the design file of a derivative, whose files, defines and macros are read
design=${DESIGN_JSON:-design.json}
[[ $design = /* ]] || design=$root/$design
design_list() {
    python3 - "$design" "$1" <<'EOF'
import json
import sys

path, key = sys.argv[1], sys.argv[2]
values = json.load(open(path)).get(key) or []
if not isinstance(values, list) or not all(isinstance(value, str) for value in values):
    sys.exit(f"mutant_proof: FAIL, \"{key}\" of {path} is not a list of names")
if key in ("files", "macros") and not values:
    sys.exit(f"mutant_proof: FAIL, {path} has no \"{key}\"")
print("\n".join(values))
EOF
}
macros=$(design_list macros) || exit 4
files=$(design_list files) || exit 4
defines=$(design_list defines) || exit 4
define_flags=()
for define in $defines; do
    define_flags+=(-D "$define")
done

# Work in the real folder, since the checker refuses a path through a link
build=$(realpath "$root/build")
work=$build/mutants/$name
rm -rf "$work"
mkdir -p "$work/original" "$work/mutant"
echo "mutant_proof: $module with $patch_file in $work"

# Copy the RTL twice and plant the mutant in the second copy
# RTL_DIR names another copy of the RTL, such as the patched copy of an ECO.
rtl_dir=$(realpath "${RTL_DIR:-$root/rtl}")
cp -r "$rtl_dir" "$work/original/rtl"
cp -r "$rtl_dir" "$work/mutant/rtl"
if ! patch -p1 -d "$work/mutant" < "$patch_file" > "$work/patch.log" 2>&1; then
    echo "mutant_proof: FAIL, the patch does not apply (see $work/patch.log)"
    exit 4
fi
if diff -rq "$work/original/rtl" "$work/mutant/rtl" > /dev/null; then
    echo "mutant_proof: FAIL, the patch changes nothing"
    exit 4
fi

# Collect the standard cells at SS
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=(
    "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    "$lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
)
for macro in $macros; do
    libs+=("$lib_dir/$macro.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# Write a reference and a netlist of each copy, in the order of the design file
for side in original mutant; do
    sources=()
    for file in $files; do
        sources+=("$work/$side/$file")
    done
    echo "mutant_proof: reference and netlist of the $side $module"
    gatesyn ref --top "$module" "${lib_flags[@]}" "${define_flags[@]}" --findings "$work/$side/reference.findings" \
        -o "$work/$side/reference.v" "${sources[@]}" > "$work/$side/reference.log" 2>&1
    unknowns=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/$side/reference.findings" || true)
    if [ -n "$unknowns" ]; then
        echo "mutant_proof: FAIL, the $side RTL leaves values unknown:"
        echo "$unknowns" | sed 's/^/mutant_proof:   /'
        exit 3
    fi
    gatesyn --top "$module" "${lib_flags[@]}" "${define_flags[@]}" --threads "$threads" --same-polarity \
        -o "$work/$side/netlist.v" "${sources[@]}" > "$work/$side/netlist.log" 2>&1

    # Stop unless synthesis proved its own netlist equal to the RTL as read
    if ! grep -q 'PROOF-001.*self-check: proved' "$work/$side/netlist.log"; then
        echo "mutant_proof: FAIL, no self-check proof for the $side netlist (see $work/$side/netlist.log)"
        exit 3
    fi
done

# Hold scan_en low where the module has it
constants=""
if grep -qE "^\s*input\s+(wire\s+)?scan_en\s*;" "$work/original/reference.v"; then
    constants="constants: {scan_en: 0}"
fi

# Prove each direction
# Mode replace holds the reset for MUTANT_RESET_CYCLES cycles (two by default), leaves every other input free,
# and lets each power-up of the netlist stand for one of the reference, so registers without a reset are matched
# too. Clock gates count as enables. The mutant equals the original only when both directions pass.
# MUTANT_MODE=settled compares the two after MUTANT_SETTLE_TICKS ticks from any start instead, for a pipeline
# without a reset whose registers at power-up may hold values that no input gives.
prove() {
    local direction=$1 golden=$2 candidate=$3
    local job=$work/$direction
    mkdir -p "$job/in"
    cp "$work/$golden/reference.v" "$job/in/golden.v"
    cp "$work/$golden/reference.v.boxes" "$job/in/golden.v.boxes"
    cp "$work/$candidate/netlist.v" "$job/in/candidate.v"
    {
        echo "input_paths:"
        echo "  - ['in/golden.v', 'in/golden.v.boxes']"
        echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
        echo "verilog_design1_top: '$module'"
        echo "verilog_design2_top: '$module'"
        echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
        if [ "${MUTANT_MODE:-replace}" = settled ]; then
            echo "mode: settled"
            echo "settle_ticks: ${MUTANT_SETTLE_TICKS:-8}"
        else
            echo "mode: replace"
            echo "reset: {$reset}"
            echo "reset_cycles: $reset_cycles"
        fi
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: [$clock]"
        echo "clock_gates: as_enables"
        [ -z "$constants" ] || echo "$constants"
        echo "threads: $threads"
        echo "budget_wall_s: ${MUTANT_WALL_S:-1200}"
        echo "report_json: report.json"
        echo "log_file: equiv.log"
        echo "trace_vcd: difference.vcd"
    } > "$job/job.yaml"
    echo "mutant_proof: $direction, the $candidate netlist against the $golden reference"
    local status=0
    (cd "$job" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    grep -E 'Verdict:' "$job/run.log" | sed 's/^.*Verdict:/mutant_proof:   verdict:/' || true
    python3 - "$job/report.json" <<'EOF' || true
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(0)
if report.get("why"):
    print(f"mutant_proof:   {report['why']}")
EOF
    return $status
}

forward=0
prove forward original mutant || forward=$?
backward=0
prove backward mutant original || backward=$?

# Only two proofs make the mutant equal
if [ $forward -eq 0 ] && [ $backward -eq 0 ]; then
    echo "mutant_proof: PASS, $name equals the original $module"
    exit 0
fi
if [ $forward -eq 1 ] || [ $backward -eq 1 ]; then
    echo "mutant_proof: FAIL, $name differs from the original $module (forward exit $forward, backward exit $backward)"
    exit 1
fi
echo "mutant_proof: FAIL, no proof for $name (forward exit $forward, backward exit $backward)"
exit 2
