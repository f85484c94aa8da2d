#!/bin/bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=$(realpath -m "${1:-$root/build/ooc/sram}")
seed=${2:-1}
here=flow/ooc/sram
mkdir -p "$out"
cd "$root"

sources="rtl/qru_pkg.sv rtl/sram/sram_write_buffer.sv rtl/sram/sram_io.sv rtl/sram/sram_controller.sv"

# out of context: nextpnr packs i/o cells only on a pad, so fabric flip-flops stand in for them
yosys -q -l "$out/ooc_synth.log" -p "
  read_slang $(echo $sources) flow/ooc/mac/ooc_io_cells.sv --top sram_controller;
  synth_ecp5 -nowidelut -top sram_controller -json $out/ooc.json;
  tee -q -o $out/ooc_utilization.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/ooc.json" --lpf $here/clocks.lpf --lpf-allow-unconstrained \
  --report "$out/ooc_report.json" --log "$out/ooc_pnr.log" > /dev/null 2>&1 || true

# pinned: the real i/o cells on the sram pins of the pin plan, fed by the wrapper of the mac run
grep -A1 '"sram_' constr/pins.lpf | grep -v '^--' > "$out/pinned.lpf"
cat >> "$out/pinned.lpf" <<'PINS'
LOCATE COMP "sys_clock" SITE "N21";
IOBUF PORT "sys_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "F22";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "observe" SITE "F23";
IOBUF PORT "observe" IO_TYPE=LVCMOS33;
FREQUENCY PORT "sys_clock" 167 MHz;
PINS

datdir=$(yosys-config --datdir)
pinned="rtl/sram/ecp5_io_cells.sv rtl/lib/reset_sync.sv $(echo $sources) flow/ooc/mac/sram_pinned.sv"
yosys -q -l "$out/pinned_synth.log" -p "
  read_slang -D SYNTHESIS -v $datdir/ecp5/cells_bb.v $pinned --top sram_pinned;
  synth_ecp5 -nowidelut -top sram_pinned -json $out/pinned.json;
  tee -q -o $out/pinned_utilization.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed "$seed" \
  --json "$out/pinned.json" --lpf "$out/pinned.lpf" \
  --report "$out/pinned_report.json" --log "$out/pinned_pnr.log" > /dev/null 2>&1 || true

# each run must finish and report its clock as met. nextpnr prints a placement estimate before the
# routed figure, so the last line counts, and it names the pinned clock after its input buffer.
status=0
for run in ooc:clock pinned:sys_clock; do
  name=${run%%:*}
  clock=${run##*:}
  log="$out/${name}_pnr.log"
  line=$(grep -s "Max frequency for clock '[^']*\b$clock\b[^']*'" "$log" | tail -1 || true)
  echo "$name: ${line#Info: }"
  if [ -z "$line" ] || ! echo "$line" | grep -q PASS || ! grep -q 'Program finished normally' "$log"; then
    echo "$name: did not meet $clock"
    status=1
  fi
done
exit $status
