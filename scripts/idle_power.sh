#!/usr/bin/env bash
# usage: idle_power.sh LEVEL OUTPUT_DIR BENCH_BINARY SCOPE "DATABASE..." SDC "LIBERTY..." [LIMIT_PCT|none]
# LAYOUT_TOOL names the layout tool's command, SET_RC the platform's wire
# settings, CELLS_DIR the approved-cell tables for the census.
set -euo pipefail

level=$1
output=$2
bench=$3
scope=$4
stages=$5
sdc=$6
libraries=$7
limit_pct=${8:-15}
project=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$output"

database=""
for stage in $stages; do
    [ -f "$stage" ] || continue
    if [ -z "$database" ] || [ ! "$stage" -ot "$database" ]; then
        database=$stage
    fi
done
if [ -z "$database" ]; then
    echo "idle_power: FAIL $level: no layout database among $stages"
    exit 1
fi
spef=""
if [ "$(basename "$database")" = 6_final.odb ] && [ -f "${database%.odb}.spef" ] && [ ! "${database%.odb}.spef" -ot "$database" ]; then
    spef=${database%.odb}.spef
fi
echo "idle_power: $level from $database ($(date -r "$database" '+%F %T'))"

# activity of each run over the window that the bench reports; the first
# run is the bench's own and must pass, the second writes the SAIF
activity_dir=$(dirname "$bench")/..
for run in workload idle; do
    log=$activity_dir/$run.log
    saif=$activity_dir/$run.saif
    if [ ! -f "$saif" ] || [ "$bench" -nt "$saif" ]; then
        "$bench" +test=$run > "$log" 2>&1 || true
        if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
            echo "idle_power: FAIL the $run run does not pass"; tail -5 "$log"; exit 1
        fi
        from=$(sed -n "s/^FIGURE ${run}_from_ns //p" "$log")
        to=$(sed -n "s/^FIGURE ${run}_to_ns //p" "$log")
        [ -n "$from" ] && [ -n "$to" ] || { echo "idle_power: FAIL the $run run gives no window"; exit 1; }
        "$bench" +test=$run +power_saif="$saif" +power_from_ns="$from" +power_to_ns="$to" > "$log.trace" 2>&1 \
            || { tail -5 "$log.trace"; echo "idle_power: FAIL the traced $run run"; exit 1; }
        echo "$from $to" > "$saif.window"
    fi
    read -r from to < "$saif.window"

    fault=""
    [ $run = idle ] && fault=${POWER_FAULT:-}
    POWER_FAULT=$fault POWER_DATABASE=$(realpath "$database") POWER_SDC=$sdc POWER_SPEF=$spef POWER_LIBS="$libraries" \
        POWER_SAIF=$(realpath "$saif") POWER_SCOPE=$scope POWER_FROM_NS=$from POWER_TO_NS=$to \
        POWER_REPORT=$output/$run.txt POWER_NETLIST=$output/$level.v POWER_SET_RC=$SET_RC \
        $LAYOUT_TOOL -no_init -exit "$project/scripts/idle_power.tcl" > "$output/$run.log" 2>&1 \
        || { tail -20 "$output/$run.log"; echo "idle_power: FAIL $level: the $run power run did not finish"; exit 1; }
done

# share of flops behind a clock gate, as the census counts it
blocks=()
[ "$level" = rse_top ] && blocks=(-block rse_slice)
tclsh "$project/scripts/census.tcl" -cells "$CELLS_DIR" -top "$level" "${blocks[@]}" -out "$output/census.txt" \
    "$output/$level.v" > "$output/census.log" 2>&1 || true
gated=$(sed -n 's/^gated flip-flops *\([0-9.]*%\).*/\1/p' "$output/census.txt" 2>/dev/null | head -1)

workload=$(sed -n 's/^standard_cell_mw //p' "$output/workload.txt")
idle=$(sed -n 's/^standard_cell_mw //p' "$output/idle.txt")
ratio=$(awk -v idle="$idle" -v workload="$workload" 'BEGIN { printf "%.2f", 100 * idle / workload }')
sed -n 's/^\(window_ns\|parasitics\|ports_matched\|flops_matched\|clock_gates_matched\|gated_tree_buffers\|macro_outputs_matched\) /  workload \1 /p' "$output/workload.txt"
sed -n 's/^\(window_ns\|flops_matched\) /  idle \1 /p' "$output/idle.txt"
printf 'idle_power: %s standard cells at SS: workload %s mW, idle %s mW, idle/workload %s%% (limit %s%%), gated flops %s\n' \
    "$level" "$workload" "$idle" "$ratio" "$limit_pct" "${gated:-not counted}"
if [ "$limit_pct" = none ]; then
    exit 0
fi
if awk -v ratio="$ratio" -v limit="$limit_pct" 'BEGIN { exit !(ratio <= limit) }' && [ -n "$gated" ]; then
    echo "idle_power: $level PASS"
else
    echo "idle_power: $level FAIL"
    exit 1
fi
