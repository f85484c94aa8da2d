#!/bin/bash
# usage: flow/ooc/timer/run.sh [output folder] [seed] [antennas]
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
out=$(realpath -m "${1:-/var/cache/quesnel-ru/timer/ooc}")
seed=${2:-1}
antennas=${3:-4}
mkdir -p "$out"
cd "$root"

# the timer alone at the conv target raised by a third, 164 MHz
echo 'FREQUENCY PORT "clock" 164 MHz;' > "$out/clocks.lpf"
yosys -q -l "$out/synth.log" -p "
  read_slang rtl/qru_pkg.sv rtl/lib/sync_bit.sv rtl/control/slot_timer.sv --top slot_timer -G ANTENNAS=$antennas;
  synth_ecp5 -nowidelut -top slot_timer -json $out/timer.json;
  tee -q -o $out/utilization.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/timer.json" --lpf "$out/clocks.lpf" --lpf-allow-unconstrained \
  --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1 || true

python3 - "$out/report.json" <<'PY'
import json, sys
fmax = json.load(open(sys.argv[1])).get("fmax") or {}
if not fmax:
    sys.exit("timer: no clock in the report")
for clock, figures in fmax.items():
    print(f"timer {clock}: {figures['achieved']:.2f} MHz against {figures['constraint']:.2f} MHz")
PY
