#!/usr/bin/env bash
# Runs every CI step, goes on after a failure, and ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status
steps=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    steps+=("$name")
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "pass $((SECONDS - start))" > build/ci/$name.status
        echo "   $name: pass ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > build/ci/$name.status
        echo "   $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# free space first: CI's build folder reached 7.4 GB at its largest (CI at
# 18c89e5), and a full disk would otherwise end a flow or a sign-off run
# midway
step disk scripts/disk_free.sh build ${CI_DISK_GB:-15}

# specification's limits and the cell list
step lock signoff lock
step cells make check-cells

# release 1.2's patched RTL and bench, which its design files name, and
# release 2.2's mended copy of them
step eco-src make eco-src
step floor-src make floor-src

# function: testbench, coverage and mutants of release 2.2, which simulates
# the mended RTL at 0.909 ns, and the testbench alone for the other
# configurations, four jobs each, beside the flow, which takes four threads
# of its own
(
    step function-slice-floor signoff run signoff/rse_slice_1100_floor.toml --only ${CI_FUNCTION:-lock,design,bench,coverage,mutants} --out build/signoff/ci-slice-floor-function -j 4
    step function-top-floor signoff run signoff/rse_top_1100_floor.toml --only ${CI_FUNCTION:-lock,design,bench,coverage,mutants} --out build/signoff/ci-top-floor-function -j 4
    step function-slice-1100 signoff run signoff/rse_slice_1100.toml --only lock,design,bench --out build/signoff/ci-slice-1100-function -j 4
    step function-top-1100 signoff run signoff/rse_top_1100.toml --only lock,design,bench --out build/signoff/ci-top-1100-function -j 4
    step function-slice signoff run signoff/rse_slice.toml --only lock,design,bench --out build/signoff/ci-slice-function -j 4
    step function-top signoff run signoff/rse_top.toml --only lock,design,bench --out build/signoff/ci-top-function -j 4
    step function-slice-eco signoff run signoff/rse_slice_eco.toml --only lock,design,bench --out build/signoff/ci-slice-eco-function -j 4
    step function-top-eco signoff run signoff/rse_top_eco.toml --only lock,design,bench --out build/signoff/ci-top-eco-function -j 4
    step function-slice-recovered signoff run signoff/rse_slice_1100_recovered.toml --only lock,design,bench --out build/signoff/ci-slice-recovered-function -j 4
    step function-top-recovered signoff run signoff/rse_top_1100_recovered.toml --only lock,design,bench --out build/signoff/ci-top-recovered-function -j 4
) &
function_jobs=$!
steps+=(function-slice-floor function-top-floor function-slice-1100 function-top-1100 function-slice function-top
    function-slice-eco function-top-eco function-slice-recovered function-top-recovered)

# the 1,100 MHz grade's flow at full size, as far as each level goes; the
# slice's early check runs beside the top's flow. Release 1.2's flows and
# its ECO stage are left to make signoff-release-1.2, since both grades do
# not fit in CI's time
step synth make grade-synth
step flow-slice make ${CI_SLICE_FLOW:-grade-slice-final grade-slice-views grade-slice-report}
step floorplan-slice make grade-slice-check
step early-slice signoff run signoff/rse_slice_1100.toml --early ${CI_SLICE_EARLY:-build/1100/slice/rse_slice_placed.def} --out build/signoff/ci-slice-1100-early -j 4 &
early_job=$!
steps+=(early-slice)
# leakage recovery of the slice and its views beside the top's flow; only
# the slice's finished GDS is taken as given there, so that the two makes
# share no stage
step recover-slice make recover-slice-alone &
recover_job=$!
steps+=(recover-slice)
step flow-top make ${CI_TOP_FLOW:-grade-top-place grade-top-final}
step floorplan-top make grade-top-check
wait $early_job
wait $recover_job
step early-top signoff run signoff/rse_top_1100.toml --early ${CI_TOP_EARLY:-build/1100/top/rse_top_placed.def} --out build/signoff/ci-top-1100-early -j 4
step flow-results make grade-flow-check

# the top's recovery on its routed database with the recovered slice's
# views; the flat-timing gate between the stages is left to the release
step recover-top make grade-recover-top RECOVER_FLAT_GATE=no

# release 2.2's ECO on the recovered slice, with the new netlist proved
# equal to the mended RTL, and the top's layout with the new slice's GDS and
# views
step floor-slice make floor-slice-ready
step floor-top make floor-top-ready RECOVER_FLAT_GATE=no

# the last netlist of each level's flow, and each recovered one, against
# release 1.2's patched RTL
step equiv-slice make grade-equiv-slice
step equiv-top make grade-equiv-top
step equiv-recovered-slice make grade-recover-equiv-slice
step equiv-recovered-top make grade-recover-equiv-top RECOVER_FLAT_GATE=no

wait $function_jobs

# a step without a status ended without a verdict, which counts as a failure
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
    read -r verdict _ < build/ci/$name.status 2>/dev/null || verdict=missing
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

echo
if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
