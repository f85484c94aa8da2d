#!/bin/bash
set -euo pipefail

synth=$1
out=$2
seed=$3
shift 3
mkdir -p "$out"

# router1 stalled on this design (runs/full-a-1.md), so router2 is used
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$synth" --lpf constr/pins.lpf --lpf constr/clocks.lpf \
  --pre-place flow/floorplan.py --placer static --router router2 --seed "$seed" "$@" \
  --textcfg "$out/qru.config" --report "$out/report.json" --placed-svg "$out/placement.svg" \
  --log "$out/pnr.log"

ecppack --compress "$out/qru.config" "$out/qru.bit"
