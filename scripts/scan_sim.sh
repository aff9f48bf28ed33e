#!/usr/bin/env bash
set -euo pipefail

level=$1
output=$2
models=$3
stages=$4
stitch_report=$5
block_dir=${6:-}
fault=${7:-}
project=$(cd "$(dirname "$0")/.." && pwd)

# the newest stage that is not older than the one before it, so that a stale
# database from an earlier run is not taken
database=""
for stage in $stages; do
    [ -f "$stage" ] || continue
    if [ -z "$database" ] || [ ! "$stage" -ot "$database" ]; then
        database=$stage
    fi
done
if [ -z "$database" ]; then
    echo "scan_sim: FAIL $level: no layout database among $stages"
    exit 1
fi
echo "scan_sim: $level from $database ($(date -r "$database" '+%F %T'))"

mkdir -p "$output/trace"
block_chains=""
if [ -n "$block_dir" ]; then
    block_chains=$block_dir/chains.txt
    [ -f "$block_chains" ] || { echo "scan_sim: FAIL $level: $block_chains is missing"; exit 1; }
fi
SCAN_DATABASE=$(realpath "$database") SCAN_OUTPUT=$output/trace SCAN_STITCH_REPORT=$stitch_report \
    SCAN_BLOCK_CHAINS=$block_chains SCAN_FAULT=$fault \
    $LAYOUT_TOOL -no_init -exit "$project/scripts/scan_sim.tcl" > "$output/trace.log" 2>&1 \
    || { tail -20 "$output/trace.log"; echo "scan_sim: FAIL $level: the trace did not run"; exit 1; }
grep '^scan_sim:' "$output/trace.log"

cp "$output"/trace/*.v "$output/trace/scan_chains.vh" "$output/trace/chains.txt" "$output/"

sources=("$models/cells.v" "$models/clock_gates.v" "$project"/sim/fakeram*.v)
defines=()
if [ -n "$block_dir" ]; then
    sources+=("$block_dir/rse_slice.v")
    defines+=(-DSCAN_TOP)
fi
sources+=("$output/$level.v" "$project/tests/scan/scan_tb.sv")

status=0
$SIMULATOR "${defines[@]}" -I"$output" --top scan_tb "${sources[@]}" > "$output/sim.log" 2>&1 || status=1
grep -q 'passed, [0-9]* failed$' "$output/sim.log" \
    || { tail -20 "$output/sim.log"; echo "scan_sim: FAIL $level: the bench did not run"; exit 1; }
grep -E '^scan_sim:|passed, [0-9]+ failed' "$output/sim.log" | sed "s/^scan_sim:/scan_sim: $level/"
grep -q '^[0-9]* passed, 0 failed$' "$output/sim.log" || status=1
grep -q 'failures$' "$output/trace.log" && ! grep -q ' 0 failures$' "$output/trace.log" && status=1
if [ $status = 0 ]; then
    echo "scan_sim: $level PASS"
else
    echo "scan_sim: $level FAIL"
fi
exit $status
