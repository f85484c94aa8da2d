#!/bin/bash
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=$(realpath -m "${1:-$root/build/unit/sram}")
mkdir -p "$out"
cd "$root"

sources="rtl/qru_pkg.sv tb/prims/ODDRX1F.sv tb/prims/IDDRX1F.sv tb/prims/DELAYG.sv tb/prims/OFS1P3BX.sv
  tb/prims/BB.sv rtl/sram/ecp5_io_cells.sv rtl/sram/sram_write_buffer.sv rtl/sram/sram_io.sv
  rtl/sram/sram_controller.sv tb/unit/sram/sram_model.sv tb/unit/sram/sram_tb.sv"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/sram" --top-module sram_tb -o sram_tb $sources > "$out/sram.build.log" 2>&1 ||
  { tail -30 "$out/sram.build.log"; echo "0 passed, 1 failed"; exit 1; }
"$out/sram/sram_tb" > "$out/sram.log" 2>&1 || true
grep -v '^- ' "$out/sram.log"

# a run that ends without its count line counts as one failure
grep -qE '^[0-9]+ passed, 0 failed$' "$out/sram.log" ||
  { grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$out/sram.log" || echo "0 passed, 1 failed"; exit 1; }
