#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${REGISTER_MAP_BUILD:-$root/build/unit/control}
mkdir -p "$out"
cd "$root"

sources="rtl/qru_pkg.sv rtl/lib/sync_bit.sv rtl/control/spi_target.sv rtl/control/control_registers.sv
  tb/unit/control/register_map_tb.sv"

passed=0
failed=0

# variant A at the full slot, B at the testbench slot, so both DECISION_LEAD defaults are read
for config in "A 4 61440 1" "B 2 3072 2"; do
  set -- $config
  name=$1
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Itb/unit/control \
      -GANTENNAS=$2 -GSLOT_CYCLES=$3 --top-module register_map_tb --Mdir "$out/$name" -o register_map_tb \
      $sources > "$out/$name.build.log" 2>&1; then
    tail -20 "$out/$name.build.log"
    echo "FAIL $name build"
    failed=$((failed + 1))
    continue
  fi
  timeout 900 "$out/$name/register_map_tb" +seed=$4 ${REGISTER_MAP_PLUSARGS:-} > "$out/$name.log" 2>&1
  code=$?
  grep -E '^(PASS|FAIL|  )' "$out/$name.log"

  # a run that ends without its count line, or exits with an error, counts as one failure
  count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  if [ -z "$count" ] || [ $code -ne 0 ]; then
    echo "FAIL $name run (exit $code${count:+, $count})"
    failed=$((failed + 1))
  fi
  if [ -n "$count" ]; then
    passed=$((passed + ${count%% *}))
    count=${count#*, }
    failed=$((failed + ${count%% *}))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
