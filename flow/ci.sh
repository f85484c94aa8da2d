#!/bin/bash
# lint, every test suite, and synthesis, packing, BUILD_ID, the floorplan budget and the region crossings of both variants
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

# BUILD_ID of both netlists: the current value of flow/build_id.py, and different between the variants
identity=0
for variant in A B; do
  expected=$(python3 flow/build_id.py $variant) || identity=1
  found=$(cat "$build/$variant/synth/build_id.txt" 2>/dev/null) || identity=1
  echo "BUILD_ID $variant: netlist ${found:-missing}, flow/build_id.py ${expected:-failed}"
  if [ -z "$found" ] || [ "$found" != "$expected" ]; then identity=1; fi
done
if [ "$(cat "$build/A/synth/build_id.txt" 2>/dev/null)" = "$(cat "$build/B/synth/build_id.txt" 2>/dev/null)" ]; then
  identity=1
fi

python3 flow/check_floorplan.py --netlist A="$build/A/synth/qru.json" --netlist B="$build/B/synth/qru.json"
floorplan=$?

# region crossings: findings listed in tests/known_misses.txt are printed but not counted; a check that
# cannot run (exit 2), a missed planted crossing or a stale allow entry always counts
python3 flow/check_region_crossings.py --plant --report "$build/region-crossings.md" \
  A="$build/A/synth/qru.json" B="$build/B/synth/qru.json" | tee "$build/ci-regions.log"
regions=${PIPESTATUS[0]}
unlisted=$(grep '^FAIL ' "$build/ci-regions.log" | while read -r _ suite case _; do
  grep -qs "^$suite $case " tests/known_misses.txt || echo "$suite $case"; done)
if [ "$regions" -eq 1 ] && [ -z "$unlisted" ] && grep -q '^region crossings: found' "$build/ci-regions.log"; then
  echo "region crossings: known misses, not counted (tests/known_misses.txt); the list is $build/region-crossings.md"
  regions=0
fi

passed=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/ci-tests.log" | tail -1 | cut -d' ' -f1)
failed=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/ci-tests.log" | tail -1 | cut -d' ' -f3)
passed=${passed:-0}
failed=${failed:-1}
for result in $lint $(cat "$build/ci-synth-A.rc") $(cat "$build/ci-synth-B.rc") $identity $floorplan $regions; do
  if [ "$result" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

echo "lint exit $lint, tests exit $tests, synthesis and packing exit $(cat "$build/ci-synth-A.rc") and $(cat "$build/ci-synth-B.rc"), BUILD_ID exit $identity, floorplan exit $floorplan, region crossings exit $regions"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
