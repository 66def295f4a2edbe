#!/bin/bash
# usage: scripts/lockstep.sh [release 1.1 design.json] [release 1.2 design.json] [run ...|all]
# a run is one set of bench plusargs, for example "+test=gaps"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${CHECKS_DIR:-$root/build/checks}")/lockstep
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

fail() {
    echo "FAIL lockstep: $*"
    exit 1
}

reference_design=eco/design.json
gated_design=lowpower/design.json
if [[ $1 == *.json ]]; then
    reference_design=$1
    shift
fi
if [[ $1 == *.json ]]; then
    gated_design=$1
    shift
fi
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=("+test=workload" "+test=reset_both +verilator+rand+reset+2 +then=reset_flags" "+test=gaps")
fi

for tool in yosys verilator python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -d "$sram" ] || fail "no SRAM models in $sram"

# sources, and release 1.1 under prefixed module names
rm -rf "$work"
mkdir -p "$work"
python3 "$root/scripts/lockstep.py" prepare --root "$root" --reference "$reference_design" \
    --gated "$gated_design" --work "$work" || exit 1
mapfile -t reference < "$work/reference.f"
mapfile -t gated < "$work/gated.f"
mapfile -t bench < "$work/bench.f"
mapfile -t includes < "$work/include.f"
mapfile -t macros < "$work/macros.f"
source "$work/settings.f"
if [ "${runs[0]}" = all ]; then
    mapfile -t runs < "$work/runs.f"
fi

# kit cells
python3 "$root/scripts/cell_models.py" "$work/cells.v" > /dev/null || fail "no cell models"
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$work/cells.v" > "$work/clock_gate_cell.v"
grep -q endmodule "$work/clock_gate_cell.v" || fail "no model of sg13g2_slgcp_1 in $work/cells.v"
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
blackboxes=(--blackboxed-module sg13g2_slgcp_1)
options=()
for macro in "${macros[@]}"; do
    models+=("$sram/$macro.v")
    blackboxes+=(--blackboxed-module "$macro")
    options+=(--macro "$macro")
done

# register list from release 1.1
# only the prefixed copy is read, so an instance that escaped the renaming fails here
# instead of pulling in a release 1.2 module
cat > "$work/registers.ys" << EOF
read_slang ${blackboxes[*]} ${includes[*]/#/-I} ${reference[*]} $work/clock_gate_cell.v ${models[*]}
hierarchy -top $reference_top
proc
write_json $work/reference.json
EOF
yosys -q -l "$work/yosys.log" -s "$work/registers.ys" > /dev/null 2>&1 \
    || fail "yosys could not read release 1.1, see $work/yosys.log"
for clock in $clocks; do
    options+=(--clock "$clock")
done
summary=$(python3 "$root/scripts/lockstep.py" checker --netlist "$work/reference.json" \
    --reference-top "$reference_top" --gated-top "$gated_top" "${options[@]}" \
    --registers "$work/registers.txt" --output "$work/lockstep_check.sv") || { echo "$summary"; exit 1; }

# one model with both releases and the bench
# the bench's main process becomes a single C++ function of about 250,000 lines, which
# takes a quarter of an hour to compile at -Os, so it is compiled at -O0 (a run still
# takes only seconds)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -MAKEFLAGS "OPT_FAST=-O0" -j 0 --Mdir "$work/obj" --top-module "$bench_top" -o bench ${includes[*]/#/-I} \
    "$work/cells.v" "${models[@]}" "${gated[@]}" "${reference[@]}" "$work/lockstep_check.sv" "${bench[@]}" \
    > "$work/build.log" 2>&1 || { grep "^%Error" "$work/build.log" | head -5; fail "verilator could not build the model, see $work/build.log"; }
[ -x "$work/obj/bench" ] || fail "no model after the build, see $work/build.log"

# runs side by side
folders=()
for run in "${runs[@]}"; do
    name=$(sed -n 's/.*+test=\([A-Za-z0-9_]*\).*/\1/p' <<< "$run")
    folder="$work/run$((${#folders[@]} + 1))${name:+_$name}"
    folders+=("$folder")
    mkdir -p "$folder"
    echo "$run" > "$folder/plusargs"
    read -r -a plusargs <<< "$run"
    (cd "$folder" && timeout 600 "$work/obj/bench" "${plusargs[@]}" "+cases=$cases" > run.log 2>&1
     echo $? > status) &
done
wait

# verdicts
status=0
declare -A cycles
made=()
for index in "${!runs[@]}"; do
    run=${runs[index]}
    folder=${folders[index]}
    log="$folder/run.log"
    if grep -q "^FAIL lockstep" "$log"; then
        grep "^FAIL lockstep" "$log"
        echo "FAIL lockstep: run $run, see $log"
        status=1
        continue
    fi
    counts=$(sed -n 's/^LOCKSTEP cycles //p' "$log")
    if [ -z "$counts" ]; then
        echo "FAIL lockstep: run $run ended with code $(cat "$folder/status") and no cycle count, see $log"
        status=1
        continue
    fi
    if ! grep -q "^BENCH PASS" "$log"; then
        echo "FAIL lockstep: run $run, the bench did not pass, see $log"
        status=1
        continue
    fi
    read -r -a fields <<< "$counts"
    equal=()
    for ((field = 0; field < ${#fields[@]}; field += 2)); do
        cycles[${fields[field]}]=$((${cycles[${fields[field]}]:-0} + fields[field + 1]))
        equal+=("${fields[field + 1]} ${fields[field]}")
    done
    made+=("$run")
    echo "run $run: $(IFS=,; echo "${equal[*]}" | sed 's/,/ and /g') cycles equal"
done
[ $status -eq 0 ] || exit 1

compared=()
for clock in $clocks; do
    [ "${cycles[$clock]:-0}" -gt 0 ] || fail "no $clock cycle was compared"
    compared+=("${cycles[$clock]} $clock")
done
echo "PASS lockstep: $summary equal in $(IFS=,; echo "${compared[*]}" | sed 's/,/ and /g') cycles," \
    "${#made[@]} runs ($(IFS=';'; echo "${made[*]}" | sed 's/;/; /g')), $((SECONDS - start)) s"
