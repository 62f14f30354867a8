#!/usr/bin/env bash
# Top-level testbench runs
set -uo pipefail

# Take the binary by its absolute path, so that the fail-fast stop below
# matches only the tests of this checkout
binary=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
out=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
jobs=${JOBS:-$(nproc)}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.dat "$out"/*.result "$out"/*.reason "$out/stop"

# Every named test unless some are given; the release runs stay out
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
    mapfile -t tests < <("$binary" +test=list | awk 'NR > 1 { print $1 }' |
        grep -v -x -e full_length -e netlist_smoke -e trip_bb_reset_sweep)
fi

# Start capture_fit first, because it runs longer than any other test and
# would set the wall time if it started late
for k in "${!tests[@]}"; do
    if [ "${tests[k]}" = capture_fit ]; then
        tests=(capture_fit "${tests[@]:0:k}" "${tests[@]:k+1}")
        break
    fi
done
if [ ${#tests[@]} -eq 0 ]; then
    echo "run: $binary lists no tests"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "run: ${#tests[@]} tests, $jobs at a time, logs in $out"

# Run one test and print its verdict as soon as it ends. A listed test is
# a listed miss only if the checks that fail are exactly its listed ones.
# With FAIL_FAST set, as the planted-fault checks set it, the first failure
# that is not a listed miss stops the tests still running, because a fault
# can make every case run to its longest time-out.
run_one() {
    local binary=$1 out=$2 test=$3
    local start end verdict result
    if [ -n "${FAIL_FAST:-}" ] && [ -e "$out/stop" ]; then
        echo "FAIL" > "$out/$test.result"
        echo "not run, an earlier test failed" > "$out/$test.reason"
        printf 'FAIL  %-20s %-32s\n' "$test" "not run, an earlier test failed"
        return
    fi
    start=$(date +%s)
    "$binary" +test="$test" +coverage="$out/$test.dat" ${TEST_ARGS:-} > "$out/$test.log" 2>&1
    local status=$?
    end=$(date +%s)
    verdict=$(tail -n 1 "$out/$test.log")
    python3 "$HERE/misses.py" --misses "$KNOWN_MISSES" --status $status "$test" "$out/$test.log" \
        > "$out/$test.reason"
    case $? in
        0) result=PASS ;;
        2) result=MISS ;;
        *) result=FAIL ;;
    esac
    echo "$result" > "$out/$test.result"
    printf '%-4s  %-20s %-32s %4d s (exit %d)\n' "$result" "$test" "$verdict" $((end - start)) $status
    if [ "$result" = FAIL ]; then
        sed 's/^FAIL /      /' "$out/$test.reason"
        if [ -n "${FAIL_FAST:-}" ] && [ ! -e "$out/stop" ]; then
            touch "$out/stop"
            pkill -f "^$binary [+]test=" || true
        fi
    fi
}
export -f run_one
export TEST_ARGS FAIL_FAST
export HERE="$here"
export KNOWN_MISSES="$here/known_misses.txt"

started=$(date +%s)
printf '%s\n' "${tests[@]}" | xargs -P "$jobs" -I {} bash -c 'run_one "$@"' _ "$binary" "$out" {}
echo "run: tests took $(( $(date +%s) - started )) s of wall time"

# Count the verdicts, with the listed misses apart
passed=0
failed=0
misses=0
for test in "${tests[@]}"; do
    result=$(cat "$out/$test.result" 2>/dev/null)
    reason=$(cat "$out/$test.reason" 2>/dev/null)
    case $result in
        PASS) passed=$((passed + 1)) ;;
        MISS)
            echo "run: listed miss $test (${reason#MISS })"
            misses=$((misses + 1)) ;;
        *)
            echo "run: $test failed: ${reason#FAIL }"
            failed=$((failed + 1)) ;;
    esac
done
echo "run: $misses listed misses"

# Latency of every run against the others: one phase step and twice the
# 250 ps wander that the testbench puts on bb_clk
if python3 "$here/latency.py" --limit-ps 680 "$out"/*.log; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

# Line coverage of the RTL over all runs
if ls "$out"/*.dat > /dev/null 2>&1; then
    if verilator_coverage --write-info "$out/coverage.info" "$out"/*.dat > "$out/coverage.log" 2>&1 &&
        python3 "$here/coverage.py" "$out/coverage.info" | tee "$out/coverage.txt"; then
        passed=$((passed + 1))
    else
        echo "run: coverage could not be merged (see $out/coverage.log)"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
