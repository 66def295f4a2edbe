#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath -m "${ROUTED_NETLIST_DIR:-$root/build/flow/results/ihp-sg13g2/corsica_bpm/base}")
parasitics=$(realpath -m "${ROUTED_SPEF_DIR:-$root/build/signoff/corsica_bpm/parasitics}")
out=$(realpath -m "${ROUTED_BENCH_DIR:-$root/build/routed_bench}")
jobs=${ROUTED_BENCH_JOBS:-6}
scripts=$root/scripts
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
netlist=$results/6_final.v
start=$SECONDS

fail() {
    echo "FAIL routed_bench: $*"
    exit 1
}

# builds and runs still going when the script stops
stop() {
    local child
    for child in $(pgrep -P "$1"); do
        stop "$child"
    done
    kill "$1" 2> /dev/null
}
trap 'for job in $(jobs -p); do stop "$job"; done' EXIT

[ -r "$netlist" ] || fail "cannot read netlist $netlist"
rm -rf "$out"
mkdir -p "$out/logs/none" "$out/logs/slow" "$out/logs/fast"
cd "$root" || exit 1

# bench and clocks from design.json
settings=$(python3 -c '
import json, os
design = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))
bench = design["bench"]
clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
print(design["top"], bench["top"], clocks["clk"], clocks["hclk"], bench["data"][0], os.path.dirname(design["model"]))
print(" ".join(bench["files"]))
print(" ".join(design["macros"]))
for entry in bench["plusargs"]:
    print(entry)') || fail "cannot read design.json"
read -r top bench_top clk_period hclk_period cases model <<< "$(sed -n 1p <<< "$settings")"
read -r -a bench <<< "$(sed -n 2p <<< "$settings")"
read -r -a macros <<< "$(sed -n 3p <<< "$settings")"
mapfile -t plusargs < <(sed -n '4,$p' <<< "$settings")
[ ${#plusargs[@]} -gt 0 ] || fail "design.json lists no bench runs"
[ "$bench_top" = corsica_bpm_tb ] || fail "scripts/routed_bench.sv wraps corsica_bpm_tb, design.json names $bench_top"

# latency from the model at the CORDIC_ITER of the cases
iterations=$(grep -v '^//' "$cases/workload.info.hex" | sed -n 4p)
[ -n "$iterations" ] || fail "no CORDIC_ITER in $cases/workload.info.hex"
latency=$(python3 -c "import sys; sys.path.insert(0, '$model'); import corsica_model; print(corsica_model.latency($((16#$iterations))))") \
    || fail "the model gives no latency"

# runs with delays
# Icarus simulates 10 to 20 clk cycles a second with delays, so three single
# cases of 12,000 to 16,500 cycles run with delays at both corners. A case may
# come from a +then list, and it runs alone: the cases after it run at zero
# delay only. The gaps case took 32 minutes on an idle machine (run final2)
# and ran past 40 beside other work (run final4), so a run with delays stops
# after 60 minutes; a run that stops so fails.
read -r -a delay_tests <<< "${ROUTED_DELAY_TESTS:-commit tables gaps}"
delay_limit=${ROUTED_DELAY_SECONDS:-3600}
for test in "${delay_tests[@]}"; do
    printf '%s\n' "${plusargs[@]}" | grep -Eq -- "(^| )\+(test=|then=([^ ]*,)?)$test(,| |$)" \
        || fail "no bench run in design.json has the case $test"
done

# SDF per corner
declare -A liberty spef select
liberty[slow]="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
liberty[fast]="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
for macro in "${macros[@]}"; do
    liberty[slow]+=" $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
    liberty[fast]+=" $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib"
done
# sign-off names its SPEF by corner, make views by design and corner
spef[slow]=$parasitics/slow_1p08V_125C.spef
spef[fast]=$parasitics/fast_1p32V_m40C.spef
for corner in slow fast; do
    [ -r "${spef[$corner]}" ] || spef[$corner]=$(dirname "${spef[$corner]}")/${top}_$(basename "${spef[$corner]}")
done
select[slow]=max
select[fast]=min
corners=(slow fast)

writers=()
for corner in "${corners[@]}"; do
    [ -r "${spef[$corner]}" ] || fail "cannot read ${spef[$corner]}"
    ROUTED_LIBERTY=${liberty[$corner]} ROUTED_NETLIST=$netlist ROUTED_TOP=$top ROUTED_SDC=$root/constraints/func.sdc \
        ROUTED_SPEF=${spef[$corner]} ROUTED_SDF=$out/$corner.sdf \
        sta -no_init -no_splash -exit "$scripts/routed_bench.tcl" > "$out/$corner.sdf.log" 2>&1 &
    writers+=($!)
done

# zero-delay build
# Verilator takes no UDP tables, so the cells come from the Liberty functions
# as in the latency check, and the SRAMs from the kit's functional models.
sram=$kit/sg13g2_sram/verilog
sram_models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in "${macros[@]}"; do
    sram_models+=("$sram/$macro.v")
done
python3 "$scripts/cell_models.py" "$out/cells.v" > "$out/cells.log" 2>&1 || fail "no cell models, see $out/cells.log"
verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module routed_bench -Mdir "$out/verilator" -o simulation \
    "${bench[@]}" "$scripts/routed_bench.sv" "$netlist" "$out/cells.v" "${sram_models[@]}" \
    > "$out/verilator.log" 2>&1 &
verilator_job=$!

# delay build, on the kit's cell and SRAM models with their specify blocks
mkdir -p "$out/vpi"
(cd "$out/vpi" && iverilog-vpi --name=routed_bench "$scripts/routed_bench.c") > "$out/vpi.log" 2>&1 \
    || fail "cannot build the annotation task, see $out/vpi.log"
iverilog -g2012 -gspecify -s routed_bench -o "$out/icarus.vvp" "${bench[@]}" "$scripts/routed_bench.sv" "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "${sram_models[@]}" \
    > "$out/icarus.log" 2>&1 || fail "iverilog could not build the bench, see $out/icarus.log"

declare -A arcs
for index in "${!corners[@]}"; do
    corner=${corners[$index]}
    wait "${writers[$index]}" && [ -s "$out/$corner.sdf" ] || fail "no SDF at the $corner corner, see $out/$corner.sdf.log"
    python3 "$scripts/routed_bench.py" delays "$out/$corner.sdf" "$netlist" "$out/$corner.delays" \
        --select "${select[$corner]}" > "$out/$corner.delays.log" 2>&1 || fail "$(cat "$out/$corner.delays.log")"
    arcs[$corner]=$(wc -l < "$out/$corner.delays")
done
wait "$verilator_job" || fail "verilator could not build the bench, see $out/verilator.log"
echo "builds done in $((SECONDS - start)) s"

# runs, longest first
# Icarus prints two lines for every change of a macro's read data, since its
# module paths take one delay for all bits of a bus, so they are counted here.
simulate() {
    local log=$1 limit=$2
    shift 2
    local begin=$SECONDS
    timeout "$limit" "$@" 2>&1 | awk '
        /^sorry: multi-bit module path delays are currently not fully supported\.$/ {bus++; next}
        /^ *: using the LSB delay for all bits\.$/ {next}
        {print}
        END {if (bus) print "ICARUS bus path notes " bus}' > "$log"
    echo "STATUS ${PIPESTATUS[0]} $((SECONDS - begin))" >> "$log"
}

label() {
    local words
    read -r -a words <<< "$1"
    local name=${words[0]#+test=}
    for word in "${words[@]:1}"; do
        [[ $word == +then=* ]] && name+="+${word#+then=}"
    done
    echo "$name"
}

runs=()
for corner in "${corners[@]}"; do
    for test in "${delay_tests[@]}"; do
        runs+=("$test|$corner|${arcs[$corner]}|$delay_limit|stdbuf -oL vvp -n -M $out/vpi -m routed_bench $out/icarus.vvp +test=$test +period_ns=$clk_period +delays=$out/$corner.delays")
    done
done
for entry in "${plusargs[@]}"; do
    name=$(label "$entry")
    runs+=("$name|none|-|900|$out/verilator/simulation +verilator+seed+1 $entry +period_ns=$clk_period")
done

running=0
: > "$out/runs.txt"
for run in "${runs[@]}"; do
    IFS='|' read -r name delays arc_count limit command <<< "$run"
    printf '%s\t%s\t%s\t%s\n' "$name" "$delays" "$out/logs/$delays/$name.log" "$arc_count" >> "$out/runs.txt"
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    read -r -a words <<< "$command"
    simulate "$out/logs/$delays/$name.log" "$limit" "${words[@]}" &
    running=$((running + 1))
done
wait

python3 "$scripts/routed_bench.py" summary "$out/runs.txt" "$out/summary.txt" --latency "$latency" \
    --clk "$clk_period" --hclk "$hclk_period" --out "$out"
status=$?
echo "routed bench: $((SECONDS - start)) s, summary in $out/summary.txt"
exit $status
