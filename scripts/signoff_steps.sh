#!/bin/bash
# Builds the layout and its views, runs the sign-off command and the project's own checks, and
# closes with a count. Every step runs whatever the others gave; the first failures are the
# next work.
set -uo pipefail
threads="${THREADS:-8}"
mkdir -p build/signoff_steps
rm -f build/signoff_steps/signoff.status
passed=0
failed=0

step() {
    local name="$1"
    shift
    local started=$SECONDS
    if "$@" > "build/signoff_steps/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - started)) s), last lines of build/signoff_steps/$name.log:"
        tail -n 12 "build/signoff_steps/$name.log" | sed 's/^/      /'
    fi
}

# LAYOUT AND VIEWS
step layout make THREADS="$threads" views

# SIGN-OFF COMMAND AND OWN CHECKS
# The sign-off command runs in the background while the own checks that do not read its
# extraction run one after another beside it, on two of the threads.
signoff_threads=$(( threads > 4 ? threads - 2 : threads ))
(
    started=$SECONDS
    signoff run signoff/ring_switch.toml -j "$signoff_threads" --out build/signoff/full --record \
        > build/signoff_steps/signoff.log 2>&1
    echo "$? $((SECONDS - started))" > build/signoff_steps/signoff.status
) &
signoff_job=$!

step floorplan make check-floorplan CHECK_ODB=build/flow/place/ring_switch.odb
step floorplan-bad make check-floorplan-bad
step reset-xcheck make reset-xcheck
step scan-shift make check-scan-shift
step scan-shift-bad make check-scan-shift-bad
step hold-buffers make check-hold-buffers
step hold-buffers-bad make check-hold-buffers-bad
step ir-sources make ir-sources-check
step ir-sources-bad make ir-sources-bad
# A Yosys proof of the synthesized netlist against the RTL, beside the sign-off rtl check.
step rtl-match make check-rtl-match
step rtl-match-bad make check-rtl-match-bad

wait "$signoff_job"
read -r signoff_status signoff_seconds < build/signoff_steps/signoff.status \
    || { signoff_status=1; signoff_seconds=0; }
if [ "$signoff_status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  signoff ($signoff_seconds s)"
else
    failed=$((failed + 1))
    echo "FAIL  signoff ($signoff_seconds s), last lines of build/signoff_steps/signoff.log:"
    tail -n 12 build/signoff_steps/signoff.log | sed 's/^/      /'
fi
grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" build/signoff_steps/signoff.log | sed 's/^/      /'

# The clock and hold figures read the parasitics that the sign-off run extracted.
spef_dir=build/signoff/full/parasitics
step clock-tree make check-clock-tree CLOCK_SPEF_DIR="$spef_dir"
step clock-tree-bad make check-clock-tree-bad
step hold-report make hold-report HOLD_SPEF_DIR="$spef_dir"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
