#!/usr/bin/env bash
# Observation receiver smoke test in Icarus and Verilator
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/obs_smoke}
mkdir -p "$build"
cd "$root"

sources="tb/obs/obs_smoke.sv tb/obs/obs_link_driver.sv rtl/obs_link_rx.sv rtl/obs_lane.sv
 rtl/lane_io.sv rtl/obs_lane_scan.sv rtl/obs_regs.sv rtl/reset_sync.sv
 tb/prims/ehxplll.sv tb/prims/clkdivf.sv tb/prims/clock_gates.sv tb/prims/gearing.sv tb/prims/delay.sv"
plusargs="+pll_lock_ns=2000"
passed=0
failed=0

record() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "  ok    $2"
    else
        failed=$((failed + 1))
        echo "  FAIL  $2"
    fi
}

# A run passes when its summary line shows checks and no failure
summary_ok() {
    grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$1"
}

summary() {
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
    echo "${line:-no summary line}"
}

# Build in both simulators
rm -rf "$build/icarus.vvp" "$build/verilator"
echo "icarus build"
iverilog -g2012 -Itb/prims -Itb/prims/test -s obs_smoke -o "$build/icarus.vvp" $sources \
    > "$build/icarus_build.log" 2>&1 || record fail "icarus build, see $build/icarus_build.log"
echo "verilator build"
verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Itb/prims -Itb/prims/test --top-module obs_smoke -Mdir "$build/verilator" -o obs_smoke $sources \
    > "$build/verilator_build.log" 2>&1 || record fail "verilator build, see $build/verilator_build.log"

# Run the skewed cases, then a lane skew of seven bits, which lies outside
# the pairing range and must fail
for sim in icarus verilator; do
    if [ "$sim" = icarus ]; then run=(vvp -n "$build/icarus.vvp"); else run=("$build/verilator/obs_smoke"); fi
    [ -e "${run[-1]}" ] || continue
    echo "$sim smoke"
    if "${run[@]}" $plusargs > "$build/$sim.log" 2>&1 && summary_ok "$build/$sim.log"; then
        record ok "$sim: $(summary "$build/$sim.log")"
    else
        record fail "$sim: $(summary "$build/$sim.log"), see $build/$sim.log"
    fi
done

echo "verilator smoke with lane 1 seven bits late"
if [ -e "$build/verilator/obs_smoke" ]; then
    "$build/verilator/obs_smoke" $plusargs +skew_bits=7 > "$build/verilator_bad.log" 2>&1
    if grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$build/verilator_bad.log"; then
        record ok "seven-bit skew detected: $(summary "$build/verilator_bad.log")"
    else
        record fail "seven-bit skew not detected: $(summary "$build/verilator_bad.log")"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
