#!/usr/bin/env bash
# bb register file test under resets after a write, Icarus
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../rtl" && pwd)
out=${1:-$here/../../build/bb_regs_tb}
mkdir -p "$out"

echo "bb_regs_tb: icarus build"
iverilog -g2012 -o "$out/tb_bb_regs.vvp" -s tb_bb_regs "$here/tb_bb_regs.sv" "$rtl/bb_regs.sv" 2>&1 \
    | grep -v sorry || true
echo "bb_regs_tb: run, log in $out/tb_bb_regs.log"
vvp -n "$out/tb_bb_regs.vvp" > "$out/tb_bb_regs.log" 2>&1 || true
tail -n 1 "$out/tb_bb_regs.log" | grep -q . || { echo "bb_regs_tb: no output"; exit 1; }
grep FAIL "$out/tb_bb_regs.log" | head -5 || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/tb_bb_regs.log" || echo "no summary line")
echo "bb_regs_tb: $summary"
[[ "$summary" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
