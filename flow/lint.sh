#!/usr/bin/env bash
# Lint stage
set -euo pipefail
out=${1:-build/lint}
mkdir -p "$out"
shopt -s nullglob
rtl=(rtl/*.sv)
prims=(tb/prims/*.v tb/prims/*.sv)
if [ ! -f rtl/txcomp_top.sv ]; then
    echo "lint: rtl/txcomp_top.sv is missing" >&2
    exit 1
fi

# lint with verilator, primitive models as declarations only
set -x
verilator --lint-only -Wall --timescale 1ns/1ps -Itb/prims --top-module txcomp_top flow/lint_waivers.vlt "${rtl[@]}" "${prims[@]}" 2>&1 | tee "$out/verilator.log"
{ set +x; } 2>/dev/null

# elaborate with slang against the ECP5 cell library
# Note that read_verilog -lib drops the cell parameters, which slang then
# rejects as undefined overrides, so the library goes in through slang's -v.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
set -x
yosys -q -l "$out/slang.log" -p "read_slang -v $cells --top txcomp_top ${rtl[*]}; hierarchy -check -top txcomp_top"
{ set +x; } 2>/dev/null

# check the start value of every flip-flop
python3 scripts/check_start.py --out "$out"
echo "lint: verilator, read_slang and start values clean"
