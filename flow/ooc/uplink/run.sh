#!/bin/bash
# usage: flow/ooc/uplink/run.sh A|B [OUTPUT_DIR] [NEXTPNR_OPTION...]
set -uo pipefail
cd "$(dirname "$0")/../../.."

variant=${1:?variant A or B}
out=${2:-build/ooc/uplink/$variant}
shift $(( $# < 2 ? $# : 2 ))
case "$variant" in
  A) antennas=4 ;;
  B) antennas=2 ;;
  *) echo "variant must be A or B"; exit 2 ;;
esac
mkdir -p "$out"

sources="rtl/qru_pkg.sv rtl/uplink/uplink_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/handshake_sync.sv
  rtl/uplink/slot_buffer_bank.sv rtl/uplink/slot_buffer.sv rtl/uplink/uplink_scheduler.sv rtl/uplink/uplink_framer.sv
  rtl/uplink/uplink_stream_pipe.sv rtl/uplink/uplink_stream_fifo.sv rtl/uplink/uplink_engine.sv"

start=$(date +%s)
yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v -G ANTENNAS=$antennas --top uplink_engine $(echo $sources);
  synth_ecp5 -nowidelut -top uplink_engine -json $out/uplink.json;
  tee -q -o $out/utilization.txt stat" || { echo "synthesis failed"; exit 1; }

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
  --json "$out/uplink.json" --pre-pack flow/ooc/uplink/clocks.py \
  --report "$out/report.json" --log "$out/pnr.log" --quiet "$@"
pnr_status=$?
echo "run time $(( $(date +%s) - start )) s, nextpnr exit $pnr_status"

grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|PDPW16KD|DP16KD|MULT18X18D)$" "$out/utilization.txt" | sort -u -k2
python3 flow/report_pnr.py "$out/report.json" "$out/pnr.log"
report_status=$?
[ "$pnr_status" -eq 0 ] && [ "$report_status" -eq 0 ]
