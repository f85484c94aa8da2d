#!/bin/bash
# smoke run of the IQ loop: tx chain, loop buffer and rx chain of both variants at the smallest and largest
# advance and delay. --plant runs it once with a dropped rx loop bit and once with a stray tx loop bit instead,
# and passes only when both runs fail
set -euo pipefail
cd "$(dirname "$0")/../.."
build=build/loop_smoke
plant=0
if [ "${1:-}" = --plant ]; then plant=1; fi
sources="rtl/dsp/dsp_coefficients_pkg.sv $(ls rtl/dsp/*.sv | grep -v _pkg.sv) rtl/uplink/slot_buffer_bank.sv
  tb/prims/PDPW16KD.sv tb/unit/loop_smoke_tb.sv"
for antennas in 4 2; do
  mkdir -p $build/a$antennas
  verilator --binary --timing -Wall -Wno-fatal --x-assign unique --x-initial unique -GANTENNAS=$antennas \
    --top-module loop_smoke_tb -Mdir $build/a$antennas -o loop_smoke_tb $sources > $build/a$antennas/build.log 2>&1 \
    || { tail -20 $build/a$antennas/build.log; exit 1; }
  if [ $plant = 1 ]; then
    for fault in plant_rx plant_tx; do
      if timeout 300 $build/a$antennas/loop_smoke_tb +$fault +verilator+rand+reset+2; then
        echo "FAIL loop smoke ANTENNAS=$antennas: the planted $fault was not caught"
        exit 1
      fi
      echo "PASS loop smoke ANTENNAS=$antennas: the planted $fault was caught"
    done
    continue
  fi
  for setting in "0 0" "511 511" "0 511" "511 0"; do
    set -- $setting
    timeout 300 $build/a$antennas/loop_smoke_tb +advance=$1 +delay=$2 +verilator+rand+reset+2
  done
done
