#!/usr/bin/env bash
set -euo pipefail

level=$1
output=$2
bench=$3
dut=$4
instances=$5
stages=$6
sdc=$7
libraries=$8
limit_pct=${9:-15}
jobs=${POWER_JOBS:-4}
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

# at most $jobs runs at once
throttle() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
}

# the bench's own runs must pass, and their FIGURE lines give the windows
activity_dir=$(dirname "$bench")/..
passed() {
    [ "$(grep -v '^- ' "$1" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$1"
}
for run in sustained idle; do
    log=$activity_dir/$run.log
    if [ ! -f "$log" ] || [ "$bench" -nt "$log" ] || ! passed "$log"; then
        "$bench" +test=$run ${POWER_BENCH_ARGS:-} > "$log" 2>&1 || true
    fi
    if ! passed "$log"; then
        echo "idle_power: FAIL the $run run does not pass"; tail -5 "$log"; exit 1
    fi
done

# one traced run for each window, ended at the window's close
trace() {
    local window=$1 run=${1%%_*}
    local saif=$activity_dir/$window.saif
    local from to
    from=$(sed -n "s/^FIGURE ${window}_from_ns //p" "$activity_dir/$run.log")
    to=$(sed -n "s/^FIGURE ${window}_to_ns //p" "$activity_dir/$run.log")
    if [ -z "$from" ] || [ -z "$to" ]; then
        echo "the $run run gives no window $window" > "$saif.failed"
        return
    fi
    if "$bench" +test=$run ${POWER_BENCH_ARGS:-} +power_saif="$saif" +power_from_ns="$from" +power_to_ns="$to" > "$saif.log" 2>&1 \
        && grep -qx "FIGURE ${window}_from_ns $from" "$saif.log"; then
        echo "$from $to" > "$saif.window"
    else
        echo "the traced run of $window failed or moved its window" > "$saif.failed"
    fi
}

windows="idle"
for entry in $instances; do
    windows="$windows ${entry#*:}"
done
for window in $windows; do
    saif=$activity_dir/$window.saif
    rm -f "$saif.failed"
    if [ ! -f "$saif.window" ] || [ "$bench" -nt "$saif.window" ]; then
        rm -f "$saif.window"
        throttle
        trace "$window" &
    fi
done
wait
for window in $windows; do
    if [ -f "$activity_dir/$window.saif.failed" ]; then
        echo "idle_power: FAIL $(cat "$activity_dir/$window.saif.failed")"
        tail -5 "$activity_dir/$window.saif.log" 2>/dev/null || true
        exit 1
    fi
done

# power of each instance over its window and over the idle window
power() {
    local name=$1 window=$2 scope=$3 report=$4 netlist=$5 fault=$6 clocks=$7
    local from to
    read -r from to < "$activity_dir/$window.saif.window"
    POWER_FAULT=$fault POWER_TREE_CLOCKS=$clocks POWER_DATABASE=$(realpath "$database") POWER_SDC=$sdc POWER_SPEF=$spef POWER_LIBS="$libraries" \
        POWER_SAIF=$(realpath "$activity_dir/$window.saif") POWER_SCOPE=$scope POWER_FROM_NS=$from POWER_TO_NS=$to \
        POWER_REPORT=$report POWER_NETLIST=$netlist POWER_SET_RC=$SET_RC \
        $LAYOUT_TOOL -no_init -exit "$project/scripts/idle_power.tcl" > "${report%.txt}.log" 2>&1 \
        || echo "the $name power run over $window did not finish" > "$report.failed"
}

netlist=$output/$level.v
for entry in $instances; do
    instance=${entry%%:*}
    window=${entry#*:}
    scope=$dut
    [ "$instance" = "$level" ] || scope=$dut.$instance
    mkdir -p "$output/$instance"
    rm -f "$output/$instance"/*.txt "$output/$instance"/*.failed
    throttle
    power "$instance" "$window" "$scope" "$output/$instance/sustained.txt" "$netlist" "" "" &
    netlist=""
    throttle
    power "$instance" idle "$scope" "$output/$instance/idle.txt" "" "${POWER_FAULT:-}" "${POWER_TREE_CLOCKS:-}" &
done
wait
for entry in $instances; do
    instance=${entry%%:*}
    for run in sustained idle; do
        if [ -f "$output/$instance/$run.txt.failed" ] || [ ! -f "$output/$instance/$run.txt" ]; then
            tail -20 "$output/$instance/$run.log"
            echo "idle_power: FAIL $level: the $run power run of $instance did not finish"
            exit 1
        fi
    done
done

# share of flops behind a clock gate, as the census counts it
blocks=()
[ "$level" = rse_top ] && blocks=(-block rse_slice)
tclsh "$project/scripts/census.tcl" -cells "$CELLS_DIR" -top "$level" "${blocks[@]}" -out "$output/census.txt" \
    "$output/$level.v" > "$output/census.log" 2>&1 || true
gated=$(sed -n 's/^gated flip-flops *\([0-9.]*%\).*/\1/p' "$output/census.txt" 2>/dev/null | head -1)

first=${instances%%:*}
sed -n 's/^\(parasitics\|ports_matched\|flops_matched\|clock_gates_matched\|gated_tree_buffers\|macro_outputs_matched\) /  \1 /p' \
    "$output/$first/sustained.txt"
worst=""
worst_ratio=-1
for entry in $instances; do
    instance=${entry%%:*}
    window=${entry#*:}
    sustained=$(sed -n 's/^standard_cell_mw //p' "$output/$instance/sustained.txt")
    idle=$(sed -n 's/^standard_cell_mw //p' "$output/$instance/idle.txt")
    sustained_cycles=$(sed -n 's/^cycles //p' "$output/$instance/sustained.txt")
    idle_cycles=$(sed -n 's/^cycles //p' "$output/$instance/idle.txt")
    if ! awk -v sustained="$sustained" -v idle="$idle" 'BEGIN { exit !(sustained > 0 && idle != "") }'; then
        echo "idle_power: FAIL $level: no standard-cell power for $instance"
        exit 1
    fi
    ratio=$(awk -v idle="$idle" -v sustained="$sustained" 'BEGIN { printf "%.2f", 100 * idle / sustained }')
    label=$level
    [ "$instance" = "$level" ] || label="$level $instance"
    printf 'idle_power: %s standard cells at SS: sustained %s mW (%s, %s cycles), idle %s mW (%s cycles), idle/sustained %s%%\n' \
        "$label" "$sustained" "$window" "$sustained_cycles" "$idle" "$idle_cycles" "$ratio"
    if awk -v ratio="$ratio" -v worst="$worst_ratio" 'BEGIN { exit !(ratio > worst) }'; then
        worst=$instance
        worst_ratio=$ratio
    fi
done
label=$level
[ "$worst" = "$level" ] || label="$level worst $worst,"
printf 'idle_power: %s idle/sustained %s%% (limit %s%%), gated flops %s\n' \
    "$label" "$worst_ratio" "$limit_pct" "${gated:-not counted}"

# ungated clock tree of each idle run against that run's idle figure; the
# largest share is printed
tree=ok
if [ -n "${POWER_TREE_CLOCKS:-}" ]; then
    tree_line=""
    tree_share=-1
    for entry in $instances; do
        instance=${entry%%:*}
        report=$output/$instance/idle.txt
        if grep -q '^ungated_tree_fail ' "$report"; then
            sed -n "s/^ungated_tree_fail /idle_power: FAIL $level ungated tree of $instance: /p" "$report"
            tree=failed
            continue
        fi
        for clock in $POWER_TREE_CLOCKS; do
            if ! grep -q "^ungated_tree $clock " "$report"; then
                echo "idle_power: FAIL $level ungated tree of $instance: no figures for $clock"
                tree=failed
            fi
        done
        [ "$tree" = ok ] || continue
        idle=$(sed -n 's/^standard_cell_mw //p' "$report")
        line=$(awk -v idle="$idle" -v instance="$instance" -v level="$level" '
            $1 == "ungated_tree" {
                for (i = 3; i < NF; i += 2) value[$i] = $(i + 1)
                buffers += value["buffers"]; wire += value["wire_ff"]; pins += value["pins_ff"]
                uw += value["internal_uw"] + value["switching_uw"]
                detail = detail sprintf("; %s %d buffers to %d gates, %d registers, %d macros, %.1f uW", $2,
                    value["buffers"], value["gates"], value["registers"], value["macros"],
                    value["internal_uw"] + value["switching_uw"])
                if (value["other"] > 0) detail = detail sprintf(", %d other loads", value["other"])
            }
            END {
                share = 100 * uw / (1000 * idle)
                label = (instance == level) ? level : level " " instance
                printf "%.2f idle_power: %s ungated tree: %d buffers, %.1f fF wire, %.1f fF pins, %.1f uW, %.2f%% of idle%s\n",
                    share, label, buffers, wire, pins, uw, share, detail
            }' "$report")
        share=${line%% *}
        if awk -v share="$share" -v largest="$tree_share" 'BEGIN { exit !(share > largest) }'; then
            tree_share=$share
            tree_line=${line#* }
        fi
    done
    [ "$tree" = ok ] && echo "$tree_line"
fi

if awk -v ratio="$worst_ratio" -v limit="$limit_pct" 'BEGIN { exit !(ratio <= limit) }' && [ -n "$gated" ] && [ "$tree" = ok ]; then
    echo "idle_power: $level PASS"
else
    echo "idle_power: $level FAIL"
    exit 1
fi
