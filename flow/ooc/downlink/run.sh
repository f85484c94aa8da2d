#!/bin/bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=${1:-$root/build/ooc/downlink}
antennas=${2:-4}
seed=${3:-1}
mkdir -p "$out"
cd "$root"

sources="rtl/qru_pkg.sv rtl/lib/region_link.sv rtl/downlink/frame_receiver.sv rtl/downlink/downlink_ring.sv
  rtl/downlink/lookahead_table.sv rtl/downlink/tx_reader.sv rtl/downlink/downlink_engine.sv"

yosys -q -l "$out/synth.log" -p "read_slang -G ANTENNAS=$antennas --top downlink_engine $(echo $sources);
  synth_ecp5 -nowidelut -top downlink_engine -json $out/downlink.json;
  tee -q -o $out/utilization.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/downlink.json" --lpf flow/ooc/downlink/clocks.lpf --lpf-allow-unconstrained \
  --report "$out/report.json" --log "$out/pnr.log"
