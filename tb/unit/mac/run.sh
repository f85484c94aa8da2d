#!/bin/bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=$(realpath -m "${1:-$root/build/unit/mac}")
shift || true
benches=${*:-mac mdio}
mkdir -p "$out"
cd "$root"

common="rtl/qru_pkg.sv rtl/mac/ethernet_pkg.sv rtl/lib/reset_sync.sv rtl/lib/sync_bit.sv"

passed=0
failed=0
for bench in $benches; do
  case $bench in
    mac)
      sources="$common rtl/mac/receive_fifo.sv tb/prims/ODDRX1F.sv tb/prims/IDDRX1F.sv
        rtl/mac/mac_transmit.sv rtl/mac/rgmii_output.sv rtl/mac/rgmii_input.sv rtl/mac/mac_receive.sv
        rtl/mac/rx_clock_monitor.sv rtl/mac/ethernet_mac.sv tb/unit/mac/mac_tb.sv" ;;
    mdio)
      sources="$common tb/prims/BB.sv rtl/mac/mdio_master.sv tb/unit/mac/mdio_tb.sv" ;;
    *)
      echo "run.sh: unknown bench $bench" >&2
      exit 2 ;;
  esac
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$out/$bench" --top-module "${bench}_tb" -o "${bench}_tb" $sources > "$out/$bench.build.log" 2>&1; then
    tail -30 "$out/$bench.build.log"
    echo "$bench: 0 passed, 1 failed"
    failed=$((failed + 1))
    continue
  fi
  "$out/$bench/${bench}_tb" > "$out/$bench.log" 2>&1 || true
  grep -v '^- ' "$out/$bench.log" | grep -v 'passed, [0-9]* failed$' || true

  # a bench that ends without its count line counts as one failure
  count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$bench.log" | tail -1 || true)
  if [ -z "$count" ]; then
    echo "$bench: no closing count"
    failed=$((failed + 1))
  else
    echo "$bench: $count"
    passed=$((passed + ${count%% *}))
    count=${count#*, }
    failed=$((failed + ${count%% *}))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
