#!/usr/bin/env bash
# CI run
set -uo pipefail
tests=$1
passed=0
failed=0
summary=()

step() {
    local name=$1
    shift
    echo
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        summary+=("PASS  $name")
    else
        failed=$((failed + 1))
        summary+=("FAIL  $name")
    fi
}

missing() {
    echo "$1" >&2
    return 1
}

# Start synthesis in the background, because it takes longer than any
# testbench and needs one core. Its log is printed at its step.
mkdir -p build
synth_log=build/ci_synth.log
make --no-print-directory synth > "$synth_log" 2>&1 &
synth_pid=$!

synth_result() {
    local status=0
    wait "$synth_pid" || status=$?
    cat "$synth_log"
    return "$status"
}

# lint
step lint make --no-print-directory lint

# reference model tests
if [ -f model/Makefile ]; then
    step model make --no-print-directory -C model test
else
    echo "=== model: model/Makefile absent, no model tests in this tree"
fi

# testbenches listed by tb/ci_tests.mk
if [ ! -f tb/ci_tests.mk ]; then
    step testbenches missing "tb/ci_tests.mk is absent"
elif [ -z "$tests" ]; then
    step testbenches missing "tb/ci_tests.mk lists no CI_TESTS"
else
    for test in $tests; do
        step "$test" make --no-print-directory "$test"
    done
fi

# generated tables
step tables python3 scripts/gen_interpolator.py --check

# synthesis and pack
step synth synth_result
step pack make --no-print-directory pack

# pin plan
if [ -f scripts/check_pins.py ]; then
    step pins python3 scripts/check_pins.py
else
    step pins missing "scripts/check_pins.py is absent"
fi

# feed check on a planted register merge
step feed-checks make --no-print-directory feed-checks

# place-and-route report check on planted inputs
step pnr-checks make --no-print-directory pnr-checks

# planted faults
step mutations python3 scripts/mutate.py run

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
