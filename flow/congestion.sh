#!/bin/bash
# router2 on a placed run folder of flow/pnr.sh, with its congestion heatmaps, then the overuse of the last
# iterations by region, tile and unit (congestion.md) and over the floorplan (congestion.png).
# usage: flow/congestion.sh RUN_FOLDER SEED [LIMIT_SECONDS] [ITERATIONS]
set -euo pipefail

run=$1
seed=$2
limit=${3:-1800}
last=${4:-10}
out="$run/congestion"
mkdir -p "$out"
rm -f "$out"/heat_*.csv
export PLACEMENT_OUT="$out/placement.csv"
cp "$run/regions.json" "$out/regions.json"

python3 flow/route_clocks.py --router router2 "$run/placed.json" "$out/placed-router2.json"
status=0
timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/placed-router2.json" --no-pack --no-place \
  --lpf constr/pins.lpf --lpf constr/clocks.lpf --lpf "$run/route_clocks.lpf" --seed "$seed" \
  --pre-route flow/region_repair.py --router2-heatmap "$out/heat" --log "$out/route.log" > /dev/null || status=$?
grep -q "Info: Routing complete." "$out/route.log" && echo "routed" || echo "not routed (exit $status)"

python3 flow/congestion.py "$out/heat" "$last" "$out/regions.json" "$run/placed.json" > "$out/congestion.md"
iterations=$(ls "$out"/heat_congestion_by_coordinate_*.csv | sed 's/.*_\([0-9]*\)\.csv/\1/' | sort -n | tail -n "$last")
python3 flow/placement_picture.py "$run/placed.json" "$out/congestion.png" --regions "$out/regions.json" \
  --overuse $(for i in $iterations; do echo "$out/heat_congestion_by_coordinate_$i.csv"; done)
cat "$out/congestion.md"
