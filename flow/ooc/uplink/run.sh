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
rm -f "$out/regions.json" "$out/placement.csv"

sources="rtl/qru_pkg.sv rtl/uplink/uplink_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/handshake_sync.sv
  rtl/uplink/slot_buffer_bank.sv rtl/uplink/slot_buffer.sv rtl/uplink/uplink_scheduler.sv rtl/uplink/uplink_framer.sv
  rtl/uplink/uplink_stream_pipe.sv rtl/uplink/uplink_stream_fifo.sv rtl/uplink/uplink_engine.sv flow/ooc/uplink/uplink_ooc.sv"

start=$(date +%s)
yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v -G ANTENNAS=$antennas --top uplink_ooc $(echo $sources);
  synth_ecp5 -nowidelut -top uplink_ooc -json $out/uplink.json;
  tee -q -o $out/utilization.txt stat" || { echo "synthesis failed"; exit 1; }

# the full design's regions and the slot band's fixed sites, unless FLOORPLAN=0. The static placer hangs in
# legalisation with regions, so the heap placer is used here as in flow/pnr.sh
placement="--placer static"
if [ "${FLOORPLAN:-1}" = 1 ]; then
  placement="--pre-place flow/ooc/uplink/floorplan.py --pre-place flow/slot_band.py"
  placement="$placement --placer heap --placer-heap-cell-placement-timeout 0 --pre-route flow/region_repair.py"
fi
export PLACEMENT_OUT="$out/placement.csv" UPLINK_ANTENNAS=$antennas

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context $placement \
  --json "$out/uplink.json" --pre-pack flow/ooc/uplink/clocks.py --post-route flow/dump_placement.py \
  --write "$out/routed.json" --sdf "$out/routed.sdf" --report "$out/report.json" --log "$out/pnr.log" --quiet "$@"
pnr_status=$?
echo "run time $(( $(date +%s) - start )) s, nextpnr exit $pnr_status"

grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|PDPW16KD|DP16KD|MULT18X18D)$" "$out/utilization.txt" | sort -u -k2
python3 flow/report_pnr.py "$out/report.json" "$out/pnr.log"
report_status=$?
placement_status=0
if [ "${FLOORPLAN:-1}" = 1 ]; then
  python3 flow/check_placement.py "$out"
  placement_status=$?
fi
[ "$pnr_status" -eq 0 ] && [ "$report_status" -eq 0 ] && [ "$placement_status" -eq 0 ]
