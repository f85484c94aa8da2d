#!/bin/bash
# usage: tb/unit/uplink/run.sh [RTL_DIR]
set -u

cd "$(dirname "$0")/../../.."
rtl=${1:-rtl}
out=${BUILD:-build}/unit/uplink
mkdir -p "$out"

for tool in verilator iverilog vvp; do
  command -v $tool >/dev/null || { echo "$tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# the EBR model belongs in tb/prims and is taken from there once it is placed there
model=tb/prims/PDPW16KD.sv
[ -f "$model" ] || model=tb/unit/uplink/PDPW16KD.sv
sources="$model $rtl/qru_pkg.sv $rtl/uplink/uplink_pkg.sv $rtl/lib/sync_bit.sv $rtl/lib/reset_sync.sv
  $rtl/lib/handshake_sync.sv $rtl/uplink/slot_buffer_bank.sv $rtl/uplink/slot_buffer.sv
  $rtl/uplink/uplink_scheduler.sv $rtl/uplink/uplink_framer.sv $rtl/uplink/uplink_stream_pipe.sv
  $rtl/uplink/uplink_stream_fifo.sv $rtl/uplink/uplink_engine.sv"
short_cases="basic directions stall stall1 link guard late parity short incomplete wrap timeline conv_reset sys_reset
  first_read"

passed=0
failed=0

run_config() {
  local name=$1 cases=$2
  shift 2
  if ! verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_uplink -Mdir "$out/$name" "$@" $sources tb/unit/uplink/tb_uplink.sv \
      > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  for case in $cases; do
    timeout 300 "$out/$name/Vtb_uplink" +test="$case" > "$out/$name.$case.log" 2>&1
    if grep -q "^PASS $case " "$out/$name.$case.log" && ! grep -q "^FAIL" "$out/$name.$case.log"; then
      passed=$((passed + 1))
      echo "$name $case: $(grep "^PASS" "$out/$name.$case.log")"
    else
      failed=$((failed + 1))
      echo "$name $case: FAILED"
      grep "^FAIL" "$out/$name.$case.log" | head -5
    fi
  done
}

run_config a_short "$short_cases" -GANTENNAS=4 -GSLOT_CYCLES=3072
run_config b_short "$short_cases" -GANTENNAS=2 -GSLOT_CYCLES=3072
run_config a_full "long basic first_read" -GANTENNAS=4 -GSLOT_CYCLES=61440
run_config b_full "long basic first_read" -GANTENNAS=2 -GSLOT_CYCLES=61440

# four-state run: no unknown output after reset
for antennas in 4 2; do
  if iverilog -g2012 -P tb_uplink_x.ANTENNAS=$antennas -o "$out/four_state_$antennas.vvp" -s tb_uplink_x \
      $sources tb/unit/uplink/tb_uplink_x.sv > "$out/four_state_$antennas.build.log" 2>&1 \
      && timeout 300 vvp -n "$out/four_state_$antennas.vvp" > "$out/four_state_$antennas.log" 2>&1 \
      && grep -q "^PASS four_state" "$out/four_state_$antennas.log"; then
    passed=$((passed + 1))
    echo "icarus antennas=$antennas: $(grep "^PASS" "$out/four_state_$antennas.log")"
  else
    failed=$((failed + 1))
    echo "icarus antennas=$antennas: FAILED"
    grep "^FAIL" "$out/four_state_$antennas.log" 2>/dev/null | head -3
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
