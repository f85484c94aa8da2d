#!/bin/bash
set -euo pipefail

synth=$1
out=$2
seed=$3
shift 3
mkdir -p "$out"
export PLACEMENT_OUT="$out/placement.csv"
rm -f "$out/pnr.log" "$out/route-router1.log" "$out/route-router2.log"

# the USERCODE is the BUILD_ID that the netlist was synthesized with
build_id=$(cat "$(dirname "$synth")/build_id.txt")
if ! [[ "$build_id" =~ ^[0-9a-f]{8}$ ]]; then
  echo "pnr.sh: no BUILD_ID beside $synth" >&2
  exit 1
fi

# the floorplan regions are on unless FLOORPLAN=0. The static placer hangs in legalisation with regions,
# so the heap placer is used, and without a limit on its attempts per cell, because the slot buffer band
# at EBR row 46 took more than the default 10,000 (runs/floorplan-2.md)
# The slot buffer's banks and write stages (flow/slot_band.py) and the wide registers of the crossings between
# the register file and the timer (flow/bus_sites.py) get fixed sites, because the legaliser spent most of
# its heap iterations ripping them up against each other (runs/slot-band-legaliser.md)
placement="--placer static"
if [ "${FLOORPLAN:-1}" = 1 ]; then
  placement="--pre-place flow/floorplan.py --pre-place flow/slot_band.py --pre-place flow/bus_sites.py"
  placement="$placement --placer heap --placer-heap-cell-placement-timeout 0"
fi

# place
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$synth" --lpf constr/pins.lpf --lpf constr/clocks.lpf \
  $placement --seed "$seed" "$@" --no-route --write "$out/placed.json" --log "$out/place.log"
cp "$out/place.log" "$out/pnr.log"

# a placed netlist is routed without packing again, so the clocks that the packer derived from the PLLs
# are constrained by name, with the targets that the placer used
python3 flow/route_clocks.py "$out/place.log" > "$out/route_clocks.lpf"

# cells that the annealer left outside their region are put back before routing (flow/region_repair.py).
# router1 first, because router2 circled for hundreds of iterations on most floorplanned seeds of A at
# 9184159. router1 in turn stalled on A seed 1 of d56af60 where router2 finished in 3 minutes
# (runs/router-a1.md), so a router1 run that passes ROUTE_LIMIT seconds is replaced by router2 on the
# same placement. nextpnr exits with an error when a clock misses, after writing the routed netlist, so
# the picture is drawn first and only a run that meets every clock is packed
route() {
  python3 flow/route_clocks.py --router "$1" "$out/placed.json" "$out/placed-$1.json"
  timeout "$2" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$out/placed-$1.json" --no-pack --no-place \
    --lpf constr/pins.lpf --lpf constr/clocks.lpf --lpf "$out/route_clocks.lpf" --seed "$seed" \
    --pre-route flow/region_repair.py --post-route flow/dump_placement.py --write "$out/routed.json" --sdf "$out/routed.sdf" \
    --textcfg "$out/qru.config" --report "$out/report.json" --log "$out/route-$1.log"
}

status=0
router=router1
route router1 "${ROUTE_LIMIT:-1800}" || status=$?
cat "$out/route-router1.log" >> "$out/pnr.log"
if [ "$status" = 124 ]; then
  echo "router1 passed ${ROUTE_LIMIT:-1800} s, routing again with router2" | tee -a "$out/pnr.log"
  router=router2
  status=0
  route router2 "${ROUTE_LIMIT:-1800}" || status=$?
  cat "$out/route-router2.log" >> "$out/pnr.log"
fi
python3 flow/route_clocks.py --check "$out/place.log" "$out/route-$router.log"

if [ -s "$out/placement.csv" ]; then
  python3 flow/placement_picture.py "$out/placement.csv" "$out/placement.png"
fi
if [ "$status" != 0 ]; then exit "$status"; fi

# ecppack reads --usercode as a decimal number only
ecppack --compress --usercode "$((16#$build_id))" "$out/qru.config" "$out/qru.bit"
