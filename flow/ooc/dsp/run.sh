#!/bin/sh
# usage: flow/ooc/dsp/run.sh rx|tx a|b, from the repository root
set -eu

chain=$1
variant=$2
case $variant in
  a) antennas=4 ;;
  b) antennas=2 ;;
  *) echo "variant must be a or b" >&2; exit 2 ;;
esac
case $chain in
  rx) stages=rtl/dsp/halfband_decimator.sv ;;
  tx) stages="rtl/dsp/halfband_interpolator.sv rtl/dsp/tx_gate.sv" ;;
  *) echo "chain must be rx or tx" >&2; exit 2 ;;
esac

out=${OUT:-/var/cache/quesnel-ru/dsp/ooc}/${chain}_${variant}
mkdir -p "$out"
start=$(date +%s)

# dsp_multiplier instantiates MULT18X18D with its own registers, so the cell
# declarations are read as a library; their unused cascade pins are not reported
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -l "$out/synth.log" -p "read_slang -v $cells \
  -Wno-unconnected-input-port -Wno-unconnected-output-port \
  --top ${chain}_chain -G ANTENNAS=$antennas \
  rtl/dsp/dsp_coefficients_pkg.sv rtl/dsp/nco_table.sv rtl/dsp/dsp_multiplier.sv rtl/dsp/nco.sv \
  rtl/dsp/halfband_mac.sv $stages rtl/dsp/${chain}_chain.sv; \
  synth_ecp5 -nowidelut -top ${chain}_chain -json $out/netlist.json" > /dev/null
synthesized=$(date +%s)

# out-of-context ports have no pins, so the unconstrained-IO check is switched off here only
timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --json "$out/netlist.json" --lpf flow/ooc/dsp/clocks.lpf --lpf-allow-unconstrained \
  --report "$out/report.json" -l "$out/pnr.log" > /dev/null 2>&1
routed=$(date +%s)

echo "synthesis $((synthesized - start)) s, place and route $((routed - synthesized)) s"
python3 flow/ooc/dsp/summary.py "$out"
