#!/bin/bash
set -euo pipefail

variant=$1
out=$2
shift 2
mkdir -p "$out"

# the image's parameters, BUILD_ID and RELEASE among them, come from flow/build_id.py
parameters=$(python3 flow/build_id.py --parameters "$variant")
build_id=${parameters##*BUILD_ID=32\'h}
settings=""
for parameter in $parameters; do settings="$settings -G $parameter"; done

# read_slang flattens the design unless told otherwise, and then abc names every cell after a
# neighbouring net, which put reader and timer registers into chain regions. The hierarchy is kept
# through synthesis and flattened only at the end, so that every cell carries its instance path.
yosys -q -l "$out/synth.log" -p "
  read_slang --keep-hierarchy -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v $settings --top qru_top $*;
  synth_ecp5 -nowidelut -noflatten -top qru_top;
  flatten -noscopeinfo;
  write_json $out/qru.json;
  tee -q -o $out/utilization.txt stat"
echo "$build_id" > "$out/build_id.txt"
