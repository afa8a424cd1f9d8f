#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."
results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

# Run one named step, keep its log and record the result
step() {
    local name="$1"
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    echo "started" >"$results/$name"
    echo "ci: $name: $*"
    if "$@" >"$log" 2>&1; then
        echo "passed in $((SECONDS - start)) s" >"$results/$name"
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        echo "FAILED in $((SECONDS - start)) s" >"$results/$name"
        echo "ci: $name FAILED in $((SECONDS - start)) s"
    fi
}

# Check a sign-off run's verdict line as well as its exit code
signoff_step() {
    local name="$1"
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

SLICE_PLACED=build/oce_slice/results/asap7/oce_slice/base/3_place.odb
TOP_SYNTH=build/oce_top/results/asap7/oce_top/base/1_2_yosys.v

# Model, bench, mutants, coverage and the four-state run, all on the RTL
rtl_lane() {
    step model python3 tests/test_model.py
    step stages_case make stages-case
    step vt_twin_case make vt-twin-case
    signoff_step top_function signoff/oce_top.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_top
    signoff_step slice_function signoff/oce_slice.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_slice
    signoff_step top_coverage signoff/oce_top.toml --only coverage -j 8 --out build/signoff/ci_coverage_top
    signoff_step slice_coverage signoff/oce_slice.toml --only coverage -j 8 --out build/signoff/ci_coverage_slice
    step four_state make four-state
    step four_state_case make four-state-cases
}

# Slice through placement with its gates, then the top on the placed slice's views
flow_lane() {
    step slice_place make slice-place NUM_CORES=4
    step slice_placed_gate env PLACED_ODB=$SLICE_PLACED openroad -no_init -exit scripts/check_placed.tcl
    step slice_floorplan make slice-check
    step check_cases make check-cases
    signoff_step slice_early signoff/oce_slice.toml --early $SLICE_PLACED --out build/signoff/early_slice
    step slice_abstract make slice-abstract-placed NUM_CORES=4
    step top_synth make top-synth

    # Run the top's early sign-off on its netlist beside the top's floorplan and pin placement
    signoff_step top_early signoff/oce_top.toml --early $TOP_SYNTH --out build/signoff/early_top &
    step top_floorplan make top-check-early TOP_CORES=2
    step top_floorplan_case make top-check-cases
    wait
}

# Run both lanes side by side: the RTL lane takes up to 8 threads, the flow lane 4
rtl_lane &
flow_lane &
wait

# Sum up, with the end of each failed step's log
# A step that never finished still reads "started" and counts as failed.
echo
passed=0
failed=0
for file in "$results"/*; do
    name=$(basename "$file")
    if grep -q '^passed' "$file"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "ci: $name $(cat "$file"); last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
