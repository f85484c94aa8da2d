#!/bin/bash
set -euo pipefail

synth=$1
out=$2
seed=$3
shift 3
mkdir -p "$out"
export PLACEMENT_OUT="$out/placement.csv"

# the floorplan regions are on unless FLOORPLAN=0. The static placer hangs in legalisation with regions,
# so the heap placer is used, and without a limit on its attempts per cell, because the slot buffer band
# at EBR row 46 took more than the default 10,000 (runs/floorplan-2.md)
placement="--placer static"
if [ "${FLOORPLAN:-1}" = 1 ]; then placement="--pre-place flow/floorplan.py --placer heap --placer-heap-cell-placement-timeout 0"; fi

# router1, because router2 circled for hundreds of iterations on most floorplanned seeds of A, where router1
# finished in 10 minutes with better timing (runs/router-congestion.md)

# nextpnr exits with an error when a clock misses, after writing the routed netlist, so the picture is
# drawn first and only a run that meets every clock is packed
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$synth" --lpf constr/pins.lpf --lpf constr/clocks.lpf \
  $placement --router router1 --seed "$seed" "$@" \
  --post-route flow/dump_placement.py --write "$out/routed.json" --sdf "$out/routed.sdf" \
  --textcfg "$out/qru.config" --report "$out/report.json" --log "$out/pnr.log" || status=$?

if [ -s "$out/placement.csv" ]; then
  python3 flow/placement_picture.py "$out/placement.csv" "$out/placement.png"
fi
if [ "$status" != 0 ]; then exit "$status"; fi

ecppack --compress "$out/qru.config" "$out/qru.bit"
