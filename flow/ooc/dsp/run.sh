#!/bin/sh
# usage: [SEED=n] [OUT=directory] flow/ooc/dsp/run.sh rx|tx|prefetch a|b, from the repository root
set -eu

chain=$1
variant=$2
case $variant in
  a) antennas=4 ;;
  b) antennas=2 ;;
  *) echo "variant must be a or b" >&2; exit 2 ;;
esac

# prefetch is the transmit chain behind its prefetch FIFO, so that the gate's pop into the FIFO is timed
lpf=flow/ooc/dsp/clocks.lpf
case $chain in
  rx) top=rx_chain
    sources="rtl/dsp/halfband_decimator.sv rtl/dsp/power_meter.sv rtl/dsp/rx_chain.sv" ;;
  tx) top=tx_chain
    sources="rtl/dsp/halfband_interpolator.sv rtl/dsp/tx_gate.sv rtl/dsp/gain_stage.sv
      rtl/dsp/tx_chain.sv" ;;
  prefetch)
    top=tx_prefetch
    sources="rtl/dsp/halfband_interpolator.sv rtl/dsp/tx_gate.sv rtl/dsp/gain_stage.sv
      rtl/dsp/tx_chain.sv rtl/lib/reset_sync.sv rtl/lib/async_fifo.sv flow/ooc/dsp/tx_prefetch.sv"
    lpf=flow/ooc/dsp/prefetch_clocks.lpf ;;
  *) echo "chain must be rx, tx or prefetch" >&2; exit 2 ;;
esac

seed=${SEED:-1}
out=${OUT:-/var/cache/quesnel-ru/dsp/ooc}/${chain}_${variant}
mkdir -p "$out"
rm -f "$out/synth.log" "$out/netlist.json" "$out/pnr.log" "$out/report.json"
start=$(date +%s)

# dsp_multiplier instantiates MULT18X18D with its own registers, so the cell
# declarations are read as a library; their unused cascade pins are not reported
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -l "$out/synth.log" -p "read_slang -v $cells \
  -Wno-unconnected-input-port -Wno-unconnected-output-port \
  --top $top -G ANTENNAS=$antennas \
  rtl/dsp/dsp_coefficients_pkg.sv rtl/dsp/nco_table.sv rtl/dsp/dsp_multiplier.sv rtl/dsp/nco.sv \
  rtl/dsp/halfband_mac.sv $(echo $sources); \
  synth_ecp5 -nowidelut -top $top -json $out/netlist.json" > /dev/null
synthesized=$(date +%s)

# out-of-context ports have no pins, so the unconstrained-IO check is switched off here only
status=0
timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/netlist.json" --lpf "$lpf" --lpf-allow-unconstrained \
  --report "$out/report.json" -l "$out/pnr.log" > /dev/null 2>&1 || status=$?
routed=$(date +%s)

# a missed clock stops nextpnr with an error, and the summary still runs to show the figures
echo "seed $seed, synthesis $((synthesized - start)) s, place and route $((routed - synthesized)) s, nextpnr exit $status"
python3 flow/ooc/dsp/summary.py "$out" || status=1
exit $status
