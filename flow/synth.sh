#!/bin/bash
set -euo pipefail

variant=$1
out=$2
shift 2
antennas=4
if [ "$variant" = B ]; then antennas=2; fi
mkdir -p "$out"

# read_slang flattens the design unless told otherwise, and then abc names every cell after a
# neighbouring net, which put reader and timer registers into chain regions. The hierarchy is kept
# through synthesis and flattened only at the end, so that every cell carries its instance path.
yosys -q -l "$out/synth.log" -p "
  read_slang --keep-hierarchy -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v -G ANTENNAS=$antennas --top qru_top $*;
  synth_ecp5 -nowidelut -noflatten -top qru_top;
  flatten -noscopeinfo;
  write_json $out/qru.json;
  tee -q -o $out/utilization.txt stat"
