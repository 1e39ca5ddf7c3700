#!/usr/bin/env bash
# Mutant against original module, directed simulation
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/mutant_witness.sh MODULE PATCH BENCH [NAME]" >&2
    exit 4
fi
root=$(cd "$(dirname "$0")/.." && pwd)
module=$1
patch_file=$(realpath "$2")
bench=$(realpath "$3")
name=${4:-$(basename "$bench" .sv)}
top=$(basename "$bench" .sv)

# DESIGN_JSON names the design file of a derivative, whose files and defines are read
design=${DESIGN_JSON:-design.json}
[[ $design = /* ]] || design=$root/$design
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 4
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design") \
    || exit 4
module_file=""
for file in $files; do
    [ "$(basename "$file")" != "$module.sv" ] || module_file=$file
done
if [ -z "$module_file" ]; then
    echo "mutant_witness: FAIL, no file $module.sv in $design"
    exit 4
fi

build=$(realpath "$root/build")
work=$build/mutants/$name
rm -rf "$work"
mkdir -p "$work/mutant"
echo "mutant_witness: $module with $patch_file under $bench in $work"

# Plant the mutant in a copy and rename its module
# The bench instantiates the original as MODULE and the mutant as MODULE_mutant, so the patch may touch only the
# module's own file.
if grep -E '^\+\+\+ ' "$patch_file" | grep -vq "/$module_file\$"; then
    echo "mutant_witness: FAIL, the patch touches more than $module_file"
    exit 4
fi
cp -r "$root/rtl" "$work/mutant/rtl"
if ! patch -p1 -d "$work/mutant" < "$patch_file" > "$work/patch.log" 2>&1; then
    echo "mutant_witness: FAIL, the patch does not apply (see $work/patch.log)"
    exit 4
fi
sed -i "s/^module $module\b/module ${module}_mutant/" "$work/mutant/$module_file"

# List the defines, the kit's sequential cells and the sources in the order of the design file
{
    for define in $defines; do
        echo "+define+$define"
    done
    echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    for file in $files; do
        echo "$root/$file"
    done
    echo "$work/mutant/$module_file"
    echo "$bench"
} > "$work/files.f"

# Simulate both side by side
status=0
(cd "$work" && poppy sim -f files.f --top "$top" -nospecify > sim.log 2>&1) || status=$?
grep -E '^witness:' "$work/sim.log" | sed 's/^witness:/mutant_witness:  /' || true
if [ $status -ne 0 ]; then
    echo "mutant_witness: FAIL, the simulation ended with exit $status (see $work/sim.log)"
    exit 3
fi
if grep -q '^witness: outputs part' "$work/sim.log"; then
    echo "mutant_witness: $name differs from the original $module"
    exit 1
fi
if grep -q '^witness: no difference' "$work/sim.log"; then
    echo "mutant_witness: no difference between $name and the original $module under this bench"
    exit 0
fi
echo "mutant_witness: FAIL, the bench printed no verdict (see $work/sim.log)"
exit 3
