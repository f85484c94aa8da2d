#!/bin/bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=${1:-$root/build/tb/downlink}
antennas=${2:-4}
shift $(( $# > 2 ? 2 : $# ))
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -GANTENNAS="$antennas" --top-module downlink_engine_tb -Mdir "$out/obj_$antennas" -o downlink_tb \
  rtl/qru_pkg.sv rtl/lib/reset_sync.sv rtl/lib/async_fifo.sv rtl/lib/region_link.sv \
  rtl/downlink/frame_receiver.sv rtl/downlink/downlink_ring.sv rtl/downlink/lookahead_table.sv \
  rtl/downlink/tx_reader.sv rtl/downlink/downlink_engine.sv \
  tb/unit/downlink/sram_port_model.sv tb/unit/downlink/downlink_engine_tb.sv > "$out/build_$antennas.log" 2>&1 \
  || { tail -30 "$out/build_$antennas.log"; exit 1; }

"$out/obj_$antennas/downlink_tb" "$@"
