#!/usr/bin/env bash
# Synthesis stage
set -euo pipefail
top=$1
netlist=$2
shift 2
shopt -s nullglob
rtl=(rtl/*.sv)
out=$(dirname "$netlist")
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

# map the input cells to fabric stand-ins when a stub file is given
stubs=""
if [ -n "${IO_STUBS:-}" ]; then
    stubs="hierarchy -top $top; techmap -autoproc -map $IO_STUBS t:DELAYF t:IDDRX2F;"
fi

# synthesize for ECP5 with the options given
set -x
yosys -l "$out/synth.log" -p "read_slang -v $cells --top $top ${rtl[*]}; $stubs synth_ecp5 -top $top $* -json $netlist; tee -o $out/stat.txt stat" > /dev/null
{ set +x; } 2>/dev/null
echo "synth: wrote $netlist"
