#!/usr/bin/env bash
# Protection smoke tests, Icarus and Verilator
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
out=${1:-$here/../../build/protect_smoke}
mkdir -p "$out"
out=$(cd "$out" && pwd)

hk=("$rtl/sync_bit.sv" "$rtl/bias_dac.sv" "$rtl/event_log.sv" "$rtl/trip_latch.sv" "$rtl/hk_regs.sv")
prot=("$rtl/sync_bit.sv" "$rtl/branch_multiplier.sv" "$rtl/protect_overdrive.sv" "$rtl/protect_range.sv"
      "$rtl/protect_monitor.sv" "$rtl/protect_regs.sv")
status=0
passed=0
failed=0

run() {
    local name=$1 tool=$2
    shift 2
    local log=$out/${name}_${tool}.log
    echo "$name ($tool): running"
    if [ "$tool" = icarus ]; then
        rm -f "$out/$name.vvp"
        iverilog -g2012 -o "$out/$name.vvp" -s "$name" "$here/$name.sv" "$@" 2>&1 | grep -v sorry || true
        vvp -n "$out/$name.vvp" > "$log" 2>&1 || true
    else
        rm -f "$out/obj_$name/${name}_v"
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
            -Mdir "$out/obj_$name" -o "${name}_v" "$here/$name.sv" "$@" > "$out/${name}_build.log" 2>&1 || true
        "$out/obj_$name/${name}_v" > "$log" 2>&1 || true
    fi
    if grep -q "^$name: PASS" "$log" && ! grep -q "FAIL" "$log"; then
        echo "$name ($tool): pass"
        passed=$((passed + 1))
    else
        echo "$name ($tool): FAIL, see $log"
        grep FAIL "$log" | head -5 || echo "  no verdict in the log"
        failed=$((failed + 1))
        status=1
    fi
}

run tb_hk icarus "${hk[@]}"
run tb_hk verilator "${hk[@]}"
run tb_prot icarus "${prot[@]}"
run tb_prot verilator "${prot[@]}"
echo "$passed passed, $failed failed"
exit $status
