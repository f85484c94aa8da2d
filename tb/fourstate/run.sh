#!/bin/bash
# usage: tb/fourstate/run.sh [A|B]...
set -u

cd "$(dirname "$0")/../.."
out=${BUILD:-build}/fourstate
mkdir -p "$out"
variants=${*:-A B}
limit=${FOURSTATE_TIME_LIMIT:-1800}

for tool in iverilog vvp make timeout; do
  command -v $tool >/dev/null || { echo "$tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

rtl=$(make -s --no-print-directory --eval='print-%: ; @echo $($*)' print-RTL)
prims=$(ls tb/prims/*.sv)
passed=0
failed=0

for variant in $variants; do
  antennas=4
  [ "$variant" = B ] && antennas=2

  if ! iverilog -g2012 -o "$out/$variant.vvp" -s fourstate_tb -P fourstate_tb.ANTENNAS=$antennas \
      $prims $rtl tb/fourstate/unknown_monitor.sv tb/fourstate/rgmii_source.sv tb/fourstate/fourstate_tb.sv \
      > "$out/$variant.build.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/$variant.build.log" | head -20
    echo "variant $variant: Icarus build failed, see $out/$variant.build.log"
    failed=$((failed + 1))
    continue
  fi

  timeout "$limit" vvp -n "$out/$variant.vvp" ${FOURSTATE_PLUSARGS:-} > "$out/$variant.log" 2>&1
  status=$?
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/$variant.log" | tail -1)
  grep -E "^(PASS|FAIL) " "$out/$variant.log" | sed "s/^/$variant /"
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "variant $variant: vvp exit $status without a summary, see $out/$variant.log"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + ${summary%% passed*}))
  rest=${summary#* passed, }
  failed=$((failed + ${rest%% failed}))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
