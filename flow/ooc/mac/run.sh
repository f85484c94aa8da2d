#!/bin/bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=$(realpath -m "${1:-/var/cache/quesnel-ru/mac/ooc}")
seed=${2:-1}
here=flow/ooc/mac
mkdir -p "$out"
cd "$root"

library="rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv rtl/mac/receive_fifo.sv"
mac="rtl/qru_pkg.sv rtl/mac/ethernet_pkg.sv $library rtl/mac/mac_transmit.sv rtl/mac/rgmii_output.sv
  rtl/mac/rgmii_input.sv rtl/mac/mac_receive.sv rtl/mac/rx_clock_monitor.sv rtl/mac/ethernet_mac.sv"
sram="rtl/qru_pkg.sv rtl/lib/reset_sync.sv rtl/sram/sram_write_buffer.sv rtl/sram/sram_io.sv
  rtl/sram/sram_controller.sv"
mdio="rtl/lib/sync_bit.sv rtl/mac/mdio_master.sv"

# out of context: the i/o cells become flip-flops, ports stay unplaced
for unit in mac:ethernet_mac sram:sram_controller mdio:mdio_master; do
  name=${unit%%:*}
  top=${unit##*:}
  yosys -q -l "$out/${name}_ooc_synth.log" -p "
    read_slang ${!name//$'\n'/ } $here/ooc_io_cells.sv --top $top;
    synth_ecp5 -nowidelut -top $top -json $out/${name}_ooc.json;
    tee -q -o $out/${name}_ooc_utilization.txt stat"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/${name}_ooc.json" --lpf "$here/${name}_clocks.lpf" --lpf-allow-unconstrained \
    --report "$out/${name}_ooc_report.json" --log "$out/${name}_ooc_pnr.log" > /dev/null 2>&1 || true
done

# in context: real i/o cells on the pins of the pin plan, sys clock brought in on a clock pin of bank 2
grep -A1 -E '"rgmii0_(txc|tx_ctl|txd|rxc|rx_ctl|rxd)' constr/pins.lpf | grep -v '^--' > "$out/mac_pinned.lpf"
grep -A1 -E '"sram_' constr/pins.lpf | grep -v '^--' > "$out/sram_pinned.lpf"
for lpf in "$out/mac_pinned.lpf" "$out/sram_pinned.lpf"; do
  cat >> "$lpf" <<'PINS'
LOCATE COMP "sys_clock" SITE "N21";
IOBUF PORT "sys_clock" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "F22";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "observe" SITE "F23";
IOBUF PORT "observe" IO_TYPE=LVCMOS33;
FREQUENCY PORT "sys_clock" 167 MHz;
PINS
done
echo 'FREQUENCY PORT "rgmii0_rxc" 167 MHz;' >> "$out/mac_pinned.lpf"

datdir=$(yosys-config --datdir)
cells=rtl/sram/ecp5_io_cells.sv
for unit in mac sram; do
  yosys -q -l "$out/${unit}_pinned_synth.log" -p "
    read_slang -D SYNTHESIS -v $datdir/ecp5/cells_bb.v $cells ${!unit//$'\n'/ } $here/${unit}_pinned.sv --top ${unit}_pinned;
    synth_ecp5 -nowidelut -top ${unit}_pinned -json $out/${unit}_pinned.json;
    tee -q -o $out/${unit}_pinned_utilization.txt stat"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer static --seed "$seed" \
    --json "$out/${unit}_pinned.json" --lpf "$out/${unit}_pinned.lpf" \
    --report "$out/${unit}_pinned_report.json" --log "$out/${unit}_pinned_pnr.log" > /dev/null 2>&1 || true
done

# every run must report each of its clocks and meet it
status=0
for run in mac_ooc:2 sram_ooc:1 mdio_ooc:1 mac_pinned:2 sram_pinned:1; do
  log="$out/${run%%:*}_pnr.log"
  expected=${run##*:}
  # nextpnr prints an estimate after placement and the routed figure last
  lines=$(grep -s 'Max frequency for clock' "$log" | tac | awk '!seen[$6]++' | tac || true)
  echo "${run%%:*}:"
  echo "$lines" | sed 's/^Info: */  /'
  count=$(echo "$lines" | grep -c 'MHz' || true)
  if [ "$count" -lt "$expected" ] || echo "$lines" | grep -q FAIL || ! grep -q 'Program finished normally' "$log"; then
    echo "  did not meet every clock"
    status=1
  fi
done
exit $status
