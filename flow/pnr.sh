#!/bin/bash
set -euo pipefail

synth=$1
out=$2
seed=$3
shift 3
mkdir -p "$out"
export PLACEMENT_OUT="$out/placement.csv"

# router1 stalled on this design and the static placer hangs in legalisation with regions, so the
# floorplanned run (FLOORPLAN=1) uses the heap placer (runs/full-a-1.md)
placement="--placer static"
if [ "${FLOORPLAN:-0}" = 1 ]; then placement="--pre-place flow/floorplan.py --placer heap"; fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$synth" --lpf constr/pins.lpf --lpf constr/clocks.lpf \
  $placement --router router2 --seed "$seed" "$@" \
  --post-route flow/dump_placement.py --write "$out/routed.json" --sdf "$out/routed.sdf" \
  --textcfg "$out/qru.config" --report "$out/report.json" --log "$out/pnr.log"

python3 flow/placement_picture.py "$out/placement.csv" "$out/placement.png"

ecppack --compress "$out/qru.config" "$out/qru.bit"
