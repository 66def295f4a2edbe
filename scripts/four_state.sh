#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/${DESIGN_JSON:-design.json}}
work=${CHECKS_DIR:-$root/build/checks}/four_state
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

fail() {
    echo "FAIL four_state: $*"
    exit 1
}

# sources as design.json lists them, paths from the repository root
[ -r "$design" ] || fail "cannot read $design"
files=$(cd "$root" && python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"]))
print(" ".join(design["macros"]))' "$design") || fail "cannot read the file list from $design"
read -r -a sources <<< "$(sed -n 1p <<< "$files")"
read -r -a macros <<< "$(sed -n 2p <<< "$files")"
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in $design"
for file in "${sources[@]}"; do
    [ -r "$root/$file" ] || fail "cannot read $file"
done

# the clock gate cell comes from the Liberty, the SRAMs from the kit's functional models
mkdir -p "$work"
python3 "$root/scripts/cell_models.py" "$work/cells.v" > /dev/null || fail "no cell models"
models=("$work/cells.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
    models+=("$sram/$macro.v")
done

cd "$root" || exit 1
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
        scripts/four_state_tb.sv "${sources[@]}" "${models[@]}" > "$work/build.log" 2>&1; then
    grep -v "sorry: constant selects" "$work/build.log" | head -20
    fail "iverilog could not build the RTL, see $work/build.log"
fi
vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
grep "^FAIL" "$work/run.log"
grep -q "^PASS four_state" "$work/run.log" || fail "unknown outputs or an unfinished run, see $work/run.log"
echo "$(grep "^PASS four_state" "$work/run.log"), $((SECONDS - start)) s"
