#!/usr/bin/env bash
# Place and route stage
set -euo pipefail
netlist=$1
out=$2
seed=$3
shift 3
mkdir -p "$out"
rm -f "$out/routed.json" "$out/report.json" "$out/post_route.json" "$out/txcomp.config" "$out/txcomp.bit"

# keep each branch unit in its own region when PNR_REGIONS names the script
# (flow/regions.py). It is off by default, because on the pipelined branch it
# lowered clk_bb on three seeds of four.
regions=${PNR_REGIONS:-}
pre_place=()
if [ -n "$regions" ]; then
    pre_place=(--pre-place "$regions")
fi

# place with the static placer, route, check hold and crossings, write the bitstream config
# router1 did not converge on the full design in an hour, router2 routes it in minutes.
# The post-route script reads the Trellis timing tables of this speed grade.
set -x
POST_ROUTE_JSON="$out/post_route.json" POST_ROUTE_SPEED=8 \
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" "$@" \
    --placer static --router router2 --seed "$seed" "${pre_place[@]}" \
    --post-route scripts/timing_post_route.py \
    --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/txcomp.config" \
    -l "$out/pnr.log" > /dev/null
{ set +x; } 2>/dev/null

# pack the bitstream
set -x
ecppack --compress "$out/txcomp.config" "$out/txcomp.bit"
{ set +x; } 2>/dev/null
echo "pnr: seed $seed routed and packed"
