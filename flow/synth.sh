#!/bin/bash
set -euo pipefail

variant=$1
out=$2
shift 2
antennas=4
if [ "$variant" = B ]; then antennas=2; fi
mkdir -p "$out"

# hierarchy is kept, so that every cell inside a unit carries its instance path for the floorplan; after
# flattening, cell names follow a neighbouring net and put reader and timer logic in chain regions
yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v -G ANTENNAS=$antennas --top qru_top $*;
  synth_ecp5 -nowidelut -noflatten -top qru_top -json $out/qru.json;
  tee -q -o $out/utilization.txt stat"
