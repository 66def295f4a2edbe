#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
export VIEWS_DIR=${VIEWS_DIR:-$root/build/views}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
logs=${CHECKS_DIR:-$VIEWS_DIR/check}
mkdir -p "$logs"
rm -f "$logs"/*.log
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
started=$SECONDS

# one session per tool and corner, all at once, each within 15 minutes
declare -A session
timeout 900 "${PYTHON_EXE:-python3}" "$root/scripts/check_views.py" "$VIEWS_DIR" > "$logs/layout.log" 2>&1 &
session[layout]=$!
CHECK_VIEWS_PART=liberty timeout 900 sta -no_init -no_splash -exit "$root/scripts/check_views.tcl" > "$logs/liberty.log" 2>&1 &
session[liberty]=$!
for corner in $corners; do
    CHECK_VIEWS_PART=netlist CHECK_VIEWS_CORNER=$corner timeout 900 sta -no_init -no_splash -exit \
        "$root/scripts/check_views.tcl" > "$logs/netlist_$corner.log" 2>&1 &
    session[netlist_$corner]=$!
done
CHECK_VIEWS_PART=pg timeout 900 openroad -no_init -no_splash -exit -threads 1 "$root/scripts/check_views.tcl" \
    > "$logs/netlist_pg.log" 2>&1 &
session[netlist_pg]=$!

declare -A status
for name in "${!session[@]}"; do
    wait "${session[$name]}"
    status[$name]=$?
done

# one line per view
# A line from a session that did not end cleanly counts as a failure.
failed=0
views="gds lef liberty_corners liberty_ocv_corners liberty_shift_ocv_corners netlist netlist_pg sdc_func sdc_shift"
for corner in $corners; do
    views="$views liberty_$corner liberty_ocv_$corner liberty_shift_ocv_$corner"
    views="$views derate_ocv_$corner derate_shift_ocv_$corner spef_$corner"
done
for view in $views; do
    line=""
    for name in "${!session[@]}"; do
        found=$(grep -E -m1 "^(PASS|FAIL) $view:" "$logs/$name.log")
        if [ -n "$found" ]; then
            line=$found
            if [ "${status[$name]}" -ne 0 ] && [[ $line == PASS* ]]; then
                line="FAIL ${line#PASS } (but $name ended with status ${status[$name]})"
            fi
            break
        fi
    done
    [ -n "$line" ] || line="FAIL $view: no verdict, see $logs"
    [[ $line == PASS* ]] || failed=1
    echo "$line"
done
echo "check_views: $((SECONDS - started)) s, logs in $logs"
exit $failed
