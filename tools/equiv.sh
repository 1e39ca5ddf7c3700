#!/usr/bin/env bash
# Netlist against RTL equivalence
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# DESIGN_JSON names the design file of a derivative and SYNTH_DIR its synthesis folder, both from the root
design=${DESIGN_JSON:-design.json}
[[ $design = /* ]] || design=$root/$design
synth_dir=${SYNTH_DIR:-build/synth}
[[ $synth_dir = /* ]] || synth_dir=$root/$synth_dir
netlist=$(realpath "${1:-$synth_dir/spgemm_engine.v}")
name=${2:-$(basename "$netlist" .v)}
stages=$(realpath -m "${EQUIV_STAGES:-$synth_dir/stages}")
top=spgemm_engine

# List one key of the design file, a name a line
design_list() {
    python3 - "$design" "$1" <<'EOF'
import json
import sys

path, key = sys.argv[1], sys.argv[2]
values = json.load(open(path)).get(key) or []
if not isinstance(values, list) or not all(isinstance(value, str) for value in values):
    sys.exit(f"equiv: FAIL, \"{key}\" of {path} is not a list of names")
if key in ("files", "macros") and not values:
    sys.exit(f"equiv: FAIL, {path} has no \"{key}\"")
print("\n".join(values))
EOF
}
macros=$(design_list macros) || exit 3
files=$(design_list files) || exit 3
defines=$(design_list defines) || exit 3

# Work in the real folder, since the checker refuses a path through a link
build=$(realpath "$root/build")
work=$build/equiv/$name
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $netlist in $work"
echo "equiv: design file $design"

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
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

# Take the scan outputs off both sides once the chains are stitched
# The RTL ties scan_out low and the chains exist only in the layout netlist, so its scan outputs cannot match.
remove=()
if grep -q 'SDFH' "$netlist"; then
    echo "equiv: scan flops found, scan_out is left out and scan_en is held low"
    remove=(--remove-port scan_out)
    python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", head, count=1)
body = re.sub(r"\boutput(\s*\[16:0\]\s*scan_out\s*;)", r"wire\1", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
else
    cp "$netlist" "$work/in/netlist.v"
fi

# Name each spare flop of a metal-only change after the register that it holds
# EQUIV_RENAME lists a layout instance and an RTL register on each line, so that the registers pair by name.
if [ -n "${EQUIV_RENAME:-}" ]; then
    test -f "$EQUIV_RENAME" || { echo "equiv: FAIL, $EQUIV_RENAME is missing"; exit 3; }
    python3 - "$EQUIV_RENAME" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[2]).read()
for line in open(sys.argv[1]):
    fields = line.split()
    if len(fields) != 2:
        continue
    instance, register = fields
    text, count = re.subn(r"(\n\s*\w+\s+)" + re.escape(instance) + r"(\s*\()", r"\g<1>" + register + r"\g<2>", text)
    if count != 1:
        sys.exit(f"equiv: FAIL, instance {instance} found {count} times")
    print(f"equiv: {instance} named {register}")
open(sys.argv[2], "w").write(text)
EOF
fi

# Write the reference from the RTL, package first
# EQUIV_GOLDEN names a netlist that was proved equal to the RTL, which then stands in for the reference. A
# metal-only change is proved in two steps that way: its start logic and spares against the patched synthesis,
# and the patched synthesis against the patched RTL.
golden_netlist=${EQUIV_GOLDEN:-}
if [ -n "$golden_netlist" ]; then
    test -f "$golden_netlist" || { echo "equiv: FAIL, $golden_netlist is missing"; exit 3; }
    echo "equiv: reference is the netlist $golden_netlist"
    python3 - "$golden_netlist" "$work/in/reference.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", head, count=1)
body = re.sub(r"\boutput(\s*\[16:0\]\s*scan_out\s*;)", r"wire\1", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
    : > "$work/in/reference.v.boxes"
    echo "none" > "$work/in/reference.findings"
else
    sources=()
    for file in $files; do
        sources+=("$root/$file")
    done
    define_flags=()
    for define in $defines; do
        define_flags+=(-D "$define")
    done
    echo "equiv: reference from ${#sources[@]} RTL files in the design file's order, defines: $(echo ${defines:-none})"
    gatesyn ref --top "$top" "${lib_flags[@]}" "${define_flags[@]}" "${remove[@]}" \
        --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${sources[@]}"
fi

# Stop where the reference holds an unknown
# The job keeps golden_x free, under which the netlist must match every value that an unknown could take, while
# dont_care would let any value pass. Every value is defined in the RTL instead, and a finding of x, z, undriven,
# full_case or parallel_case ends the run with exit 3.
findings=$work/in/reference.findings
if [ ! -s "$findings" ]; then
    echo "equiv: FAIL, no findings from the reference writer"
    exit 3
fi
unknowns=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$findings" || true)
if [ -n "$unknowns" ]; then
    echo "equiv: FAIL, the RTL leaves values unknown:"
    echo "$unknowns" | sed 's/^/equiv:   /'
    exit 3
fi
echo "equiv: the reference holds no unknown"

# Bring the synthesis stages as hints
hints=""
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# Drop the layout's cells that carry no logic
physical=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/in/netlist.v" | sort -u | tr -d ' ' | paste -sd, - || true)

# Write the job
# Two clocks need control_rule off, so glitches and the crossings are left to the crossing checks of sign-off.
{
    echo "input_paths:"
    if [ -n "$golden_netlist" ]; then
        echo "  - ['in/reference.v']"
        echo "  - ['in/netlist.v']"
    else
        echo "  - ['in/reference.v', 'in/reference.v.boxes']"
        echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    fi
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    if [ ${#remove[@]} -gt 0 ]; then
        echo "constants: {scan_en: 0}"
    fi
    if [ -n "$physical" ]; then
        echo "ignored_cells: [$physical]"
    fi
    [ -z "$hints" ] || echo "$hints"
    echo "threads: 4"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

# Run the check, where only exit 0 is a proof
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "equiv: PASS, $name equals the ${golden_netlist:-RTL}" ;;
    1) echo "equiv: FAIL, $name differs from the ${golden_netlist:-RTL} (see $work/equiv.log)" ;;
    *) echo "equiv: FAIL, no proof for $name (exit $status, see $work/equiv.log)" ;;
esac
exit $status
