#!/usr/bin/env bash
# Observation receiver unit test
set -uo pipefail

scope=${1:-ci}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${OBS_TB_BUILD:-$root/build/tb_obs_unit}
mkdir -p "$build"
cd "$root"

case $scope in
    ci | full | planted) ;;
    *) echo "usage: tb/obs/unit.sh ci|full|planted" >&2; exit 2 ;;
esac

rtl="rtl/obs_link_rx.sv rtl/obs_lane.sv rtl/lane_io.sv rtl/obs_lane_scan.sv rtl/obs_regs.sv rtl/reset_sync.sv"
models="tb/prims/ehxplll.sv tb/prims/clkdivf.sv tb/prims/clock_gates.sv tb/prims/gearing.sv tb/prims/delay.sv"
bench="tb/obs/obs_rx_tb.sv tb/obs/obs_link_driver.sv"
plusargs="+pll_lock_ns=2000"
for file in $rtl $models $bench; do
    if [ ! -f "$file" ]; then
        echo "obs_rx_tb: $file is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

summary() {
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
    echo "${line:-no summary line}"
}

verilate() {
    verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -Itb/prims -Itb/prims/test --top-module obs_rx_tb -Mdir "$1" -o obs_rx_tb "${@:2}" > "$1.log" 2>&1
}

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

if [ "$scope" = planted ]; then
    # Each fault in a copy of the RTL must make the named check fail
    while IFS=$'\t' read -r file expression pattern; do
        [[ -z "$file" || "$file" == \#* ]] && continue
        number=$(( ${number:-0} + 1 ))
        folder=$build/planted/fault$number
        rm -rf "$folder"
        mkdir -p "$folder"
        copy=$folder/$(basename "$file")
        sed "$expression" "$file" > "$copy"
        if cmp -s "$file" "$copy"; then
            record fail "fault $number ($file, $expression): line not found"
            continue
        fi
        echo "obs_rx_tb: fault $number, $file, $expression"
        sources=$(echo $rtl | sed "s#$file#$copy#")
        if ! verilate "$folder/obj" $bench $sources $models; then
            record fail "fault $number: build failed, see $folder/obj.log"
            continue
        fi
        "$folder/obj/obs_rx_tb" $plusargs > "$folder/run.log" 2>&1
        if grep -Eq "FAIL  .*($pattern)" "$folder/run.log"; then
            record ok "fault $number caught: $(grep -E "FAIL  .*($pattern)" "$folder/run.log" | head -n 1 | sed 's/^ *//')"
        else
            record fail "fault $number not caught, see $folder/run.log"
        fi
    done < "$here/planted.tsv"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
fi

# Verilator runs the skew cases in CI, Icarus repeats them in the full scope
echo "obs_rx_tb: verilator build"
if verilate "$build/verilator" $bench $rtl $models; then
    echo "obs_rx_tb: verilator run, log in $build/verilator.log"
    "$build/verilator/obs_rx_tb" $plusargs > "$build/verilator.log" 2>&1
    grep -E 'FAIL' "$build/verilator.log" | head -n 20
    if grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build/verilator.log"; then
        record ok "verilator: $(summary "$build/verilator.log")"
    else
        record fail "verilator: $(summary "$build/verilator.log"), see $build/verilator.log"
    fi
else
    record fail "verilator build, see $build/verilator.log"
fi

if [ "$scope" = full ]; then
    echo "obs_rx_tb: icarus build"
    if iverilog -g2012 -Itb/prims -Itb/prims/test -s obs_rx_tb -o "$build/icarus.vvp" $bench $rtl $models \
        > "$build/icarus_build.log" 2>&1; then
        echo "obs_rx_tb: icarus run, log in $build/icarus.log"
        vvp -n "$build/icarus.vvp" $plusargs > "$build/icarus.log" 2>&1
        grep -E 'FAIL' "$build/icarus.log" | head -n 20
        if grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$build/icarus.log"; then
            record ok "icarus: $(summary "$build/icarus.log")"
        else
            record fail "icarus: $(summary "$build/icarus.log"), see $build/icarus.log"
        fi
    else
        record fail "icarus build, see $build/icarus_build.log"
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
