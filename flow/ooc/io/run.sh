#!/bin/bash
# usage: run.sh [output directory] [seed] [conv target in MHz]
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=$(realpath -m "${1:-/var/cache/quesnel-ru/io/ooc}")
seed=${2:-1}
target=${3:-164}
here=flow/ooc/io
mkdir -p "$out"
cd "$root"

library="rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv rtl/lib/async_fifo.sv"
adc="$library rtl/io/adc_lane.sv rtl/io/adc_training.sv rtl/io/adc_tracker.sv rtl/io/adc_receiver.sv"
dac="$library rtl/io/dac_lane.sv rtl/io/dac_transmitter.sv"
datdir=$(yosys-config --datdir)

# out of context, the i/o cells become flip-flops and the clocks run a third above 122.88 MHz
echo "FREQUENCY PORT \"clock\" $target MHz;" > "$out/adc_clocks.lpf"
printf 'FREQUENCY PORT "conv_clock" %s MHz;\nFREQUENCY PORT "dac_clock" %s MHz;\n' "$target" "$target" > "$out/dac_clocks.lpf"
for unit in adc:adc_receiver dac:dac_transmitter; do
  name=${unit%%:*}
  top=${unit##*:}
  yosys -q -l "$out/${name}_ooc_synth.log" -p "
    read_slang ${!name} $here/ooc_io_cells.sv --top $top;
    synth_ecp5 -nowidelut -top $top -json $out/${name}_ooc.json;
    tee -q -o $out/${name}_ooc_utilization.txt stat"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/${name}_ooc.json" --lpf "$out/${name}_clocks.lpf" --lpf-allow-unconstrained \
    --report "$out/${name}_ooc_report.json" --log "$out/${name}_ooc_pnr.log" > /dev/null 2>&1 || true
done

# pinned, real cells on the pins of the pin plan with clocks from board_clocks, inputs a third fast
grep -A1 -E '"(adc_|clock_25m|reset_n)' constr/pins.lpf | grep -v '^--' > "$out/adc_pinned.lpf"
grep -A1 -E '"(dac_|adc_bit_clock\[0\]|clock_25m|reset_n)' constr/pins.lpf | grep -v '^--' |
  sed 's/adc_bit_clock\[0\]/adc_bit_clock/' > "$out/dac_pinned.lpf"
for lpf in "$out/adc_pinned.lpf" "$out/dac_pinned.lpf"; do
  cat >> "$lpf" <<'PINS'
LOCATE COMP "observe" SITE "F25";
IOBUF PORT "observe" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_25m" 33.4 MHz;
PINS
done
bit_clock=$(python3 -c "print(2 * $target)")
echo "FREQUENCY PORT \"adc_bit_clock[0]\" $bit_clock MHz;" >> "$out/adc_pinned.lpf"
echo "FREQUENCY PORT \"adc_bit_clock\" $bit_clock MHz;" >> "$out/dac_pinned.lpf"

# The ADC run has no DAC pins to tie the DAC PLL's edge clock buffer and divider to bank 3, and the packer then
# puts them on the left, out of the lower-right PLL's reach. They are placed where the DAC pins put them.
adc_sites="setattr -set BEL \"X126/Y47/ECLKSYNC0_BK3\" adc_pinned/clocks.dac_edge;
  setattr -set BEL \"X126/Y46/CLKDIV0\" adc_pinned/clocks.dac_divider;"
dac_sites=""
for unit in adc dac; do
  sites=${unit}_sites
  yosys -q -l "$out/${unit}_pinned_synth.log" -p "
    read_slang -D SYNTHESIS -v $datdir/ecp5/cells_bb.v ${!unit} rtl/top/board_clocks.sv $here/${unit}_pinned.sv --top ${unit}_pinned;
    synth_ecp5 -nowidelut -top ${unit}_pinned;
    ${!sites}
    write_json $out/${unit}_pinned.json;
    tee -q -o $out/${unit}_pinned_utilization.txt stat"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed "$seed" \
    --json "$out/${unit}_pinned.json" --lpf "$out/${unit}_pinned.lpf" \
    --report "$out/${unit}_pinned_report.json" --log "$out/${unit}_pinned_pnr.log" > /dev/null 2>&1 || true
done

# every run must report each of its clocks and meet it
python3 - "$out" <<'REPORT'
import json
import sys

status = 0
for run in ("adc_ooc", "dac_ooc", "adc_pinned", "dac_pinned"):
    path = f"{sys.argv[1]}/{run}_report.json"
    try:
        with open(path) as handle:
            fmax = json.load(handle)["fmax"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{run}: no timing report ({error})")
        status = 1
        continue
    if not fmax:
        print(f"{run}: the report names no clock")
        status = 1
    for clock, figures in sorted(fmax.items()):
        met = figures["achieved"] >= figures["constraint"]
        status |= not met
        print(f"{run:11s} {clock:50s} {figures['achieved']:8.2f} MHz  target {figures['constraint']:7.2f}  "
              f"{'met' if met else 'FAILED'}")
sys.exit(status)
REPORT
