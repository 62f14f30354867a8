#!/usr/bin/env bash
# Out-of-context stage
set -euo pipefail
unit=$1
freq=$2
out=$3
seed=${4:-1}
shift $(( $# < 4 ? $# : 4 ))
mkdir -p "$out"

# synthesize the unit as top
# The input DELAYF and IDDRX2F need a pin, which an out-of-context run has
# not, so they become a wire and four fabric flops on the slow clock.
IO_STUBS=flow/ooc_io_stub.v flow/synth.sh "$unit" "$out/$unit.json" "$@"

# place and route without IO buffers or global clocks
# Note that an LPF FREQUENCY PORT needs every port located even here, so
# --freq constrains every clock of the unit instead.
set -x
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$unit.json" \
    --out-of-context --freq "$freq" --placer static --seed "$seed" \
    --report "$out/report.json" -l "$out/pnr.log" > /dev/null
{ set +x; } 2>/dev/null
echo "ooc: $unit routed"
