#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/results/ihp-sg13g2/corsica_bpm/base/6_final.v}
work=${CHECKS_DIR:-$root/build/checks}/latency_netlist
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

fail() {
    echo "FAIL latency_netlist: $*"
    exit 1
}

[ -r "$netlist" ] || fail "cannot read netlist $netlist"
netlist=$(realpath "$netlist")
cd "$root" || exit 1

# bench files, the workload's plusargs and the first clock's period from design.json
settings=$(python3 -c '
import json, os
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
bench = design["bench"]
workload = [entry for entry in bench["plusargs"] if "+test=workload" in entry.split()]
print(" ".join(bench["files"]))
print(" ".join("-I" + folder for folder in bench["inc"]))
print(workload[0] if workload else "")
print(design["clocks"][0]["period_ns"])
print(" ".join(design["macros"]))
print(bench["top"])') || fail "cannot read design.json"
read -r -a bench <<< "$(sed -n 1p <<< "$settings")"
read -r -a includes <<< "$(sed -n 2p <<< "$settings")"
read -r -a plusargs <<< "$(sed -n 3p <<< "$settings")"
period=$(sed -n 4p <<< "$settings")
read -r -a macros <<< "$(sed -n 5p <<< "$settings")"
top=$(sed -n 6p <<< "$settings")
[ ${#plusargs[@]} -gt 0 ] || fail "design.json has no +test=workload run"

# expected latency from the CORDIC_ITER that the workload case was made for
iterations=$(grep -v '^//' tests/cases/workload.info.hex | sed -n 4p)
[ -n "$iterations" ] || fail "no CORDIC_ITER in tests/cases/workload.info.hex"
iterations=$((16#$iterations))
expected=$(python3 -c "import sys; sys.path.insert(0, 'model'); import corsica_model; print(corsica_model.latency($iterations))") \
    || fail "the model gives no latency"

# cell models from the Liberty, SRAMs from the kit's functional models
mkdir -p "$work"
python3 scripts/cell_models.py "$work/cells.v" > /dev/null || fail "no cell models"
models=("$work/cells.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
    models+=("$sram/$macro.v")
done

# the C++ is built without optimization, which cuts the build to a third and leaves the run within seconds
if ! verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL --top-module "$top" \
        -Mdir "$work/obj" -o simulation "${includes[@]}" "${bench[@]}" "$netlist" "${models[@]}" \
        > "$work/build.log" 2>&1; then
    grep "%Error" "$work/build.log" | head -10
    fail "verilator could not build the bench on $netlist, see $work/build.log"
fi
timeout 600 "$work/obj/simulation" "${plusargs[@]}" "+period_ns=$period" > "$work/run.log" 2>&1
grep -v '^- ' "$work/run.log" | grep "FAIL" | head -10

latency=$(awk '$1 == "FIGURE" && $2 == "latency_cycles" {print $3}' "$work/run.log")
last=$(grep -v '^- ' "$work/run.log" | tail -1)
[ -n "$latency" ] || fail "no FIGURE latency_cycles in $work/run.log"
[ "$(wc -w <<< "$latency")" -eq 1 ] || fail "more than one latency figure: $latency"
problems=()
[ "$latency" -eq "$expected" ] || problems+=("latency $latency cycles, expected 40 + ceil($iterations / 2) = $expected")
[ "$last" = "BENCH PASS" ] || problems+=("bench ended with '$last', see $work/run.log")
[ ${#problems[@]} -eq 0 ] || fail "$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
echo "PASS latency_netlist: latency $latency cycles at CORDIC_ITER $iterations, BENCH PASS on $(basename "$netlist"), $((SECONDS - start)) s"
