#!/bin/bash
# lint, every test suite, and synthesis, packing and the floorplan budget of both variants
set -uo pipefail

build=${BUILD:-build}
mkdir -p "$build"

for variant in A B; do
  ( make --no-print-directory synth pack VARIANT=$variant BUILD="$build" > "$build/ci-synth-$variant.log" 2>&1
    echo $? > "$build/ci-synth-$variant.rc" ) &
done

make --no-print-directory lint BUILD="$build"
lint=$?

python3 flow/run_tests.py | tee "$build/ci-tests.log"
tests=${PIPESTATUS[0]}

wait

for variant in A B; do
  echo "== synthesis and packing, variant $variant"
  grep -A6 "^variant $variant" "$build/ci-synth-$variant.log" || tail -n 20 "$build/ci-synth-$variant.log"
done

python3 flow/check_floorplan.py --netlist A="$build/A/synth/qru.json" --netlist B="$build/B/synth/qru.json"
floorplan=$?

passed=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/ci-tests.log" | tail -1 | cut -d' ' -f1)
failed=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/ci-tests.log" | tail -1 | cut -d' ' -f3)
passed=${passed:-0}
failed=${failed:-1}
for result in $lint $(cat "$build/ci-synth-A.rc") $(cat "$build/ci-synth-B.rc") $floorplan; do
  if [ "$result" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

echo "lint exit $lint, tests exit $tests, synthesis and packing exit $(cat "$build/ci-synth-A.rc") and $(cat "$build/ci-synth-B.rc"), floorplan exit $floorplan"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
