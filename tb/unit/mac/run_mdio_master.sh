#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${MDIO_MASTER_BUILD:-$root/build/unit/mdio_master}
mkdir -p "$out"
cd "$root"

sources="rtl/qru_pkg.sv rtl/lib/sync_bit.sv tb/prims/BB.sv rtl/control/spi_target.sv
  rtl/control/control_registers.sv rtl/mac/mdio_master.sv tb/unit/mac/mdio_master_tb.sv"

if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Itb/unit/control \
    --top-module mdio_master_tb --Mdir "$out/obj" -o mdio_master_tb $sources > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL mdio build"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 900 "$out/obj/mdio_master_tb" +seed=1 "$@" > "$out/run.log" 2>&1
code=$?
grep -E '^(PASS|FAIL|  )' "$out/run.log"

# a run that ends without its count line, or exits with an error, counts as one more failure
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
passed=0
failed=0
if [ -n "$count" ]; then
  passed=${count%% *}
  failed=${count#*, }
  failed=${failed%% *}
fi
if [ -z "$count" ] || [ $code -ne 0 ]; then
  echo "FAIL mdio run (exit $code)"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
