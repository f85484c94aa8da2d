#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
scratch=${MODEL_SCRATCH:-/var/cache/quesnel-ru/murphi}
# the message model takes 214 s at load 2 to 8; it ran out of 300 s at load 21 to 25 in two runs beside
# place and route (runs/full-c154b17.md, the release run of b7b0978)
limit=${MODEL_TIME_LIMIT:-900}
threads=${MODEL_THREADS:-3}
models="ring_message ring_pipeline"

# name, model, sed edit on a scratch copy
plants='
in-flight-check     ring_message   s/ \& !ring\[i\]\.in_flight\[k\] then/ then/
reuse-revoke        ring_message   /receiver\[p\]\.revoked := true;/d
reuse-in-flight     ring_message   s/^    ring\[i\]\.complete\[k\] := false;$/    ring[i].complete[k] := false; ring[i].in_flight[k] := false;/
reader-cut-off      ring_message   s/if reader\.active \& reader\.distance = SLOT_COUNT - 1 then/if false then/
flush-complete      ring_message   s/^    clear_entry(i);$/    ring[i].decided := false;/
resume              ring_message   /^    rotate(shift);$/{n;d;}
decision-direction  ring_message   s/    play := links_up \& forall/    play := links_up \& downlink \& forall/
marker-silent       ring_message   s/    next_silent := !play;/    next_silent := !links_up;/
port0-bypass        ring_pipeline  s/    if accept_now\[0\] \& accept_now\[1\] then/    if false then/
commit-clear        ring_pipeline  s/commits_blocked := arrived | event_staged | phase = AGE_FAR/commits_blocked := phase = AGE_FAR/
claim-bitmap-wait   ring_pipeline  s/ | changed_once | changed_twice;/ | changed_once;/
reuse-revoke-cycle  ring_pipeline  s/\& position_of(old_ring\[p\]\.distance) = 0 then/\& false then/
flush-decision      ring_pipeline  s/decision_due := phase = PREPARED \& valid \& !event_now;/decision_due := phase = PREPARED \& !event_now;/
commit-served-mask  ring_pipeline  s/old_receiver\[p\]\.state = COMMIT \& !commit_now\[p\]$/old_receiver[p].state = COMMIT/
commit-answer-mask  ring_pipeline  s/^ *\& !old_ring\[p\]\.commit_done;$/                                     ;/'

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null 2>&1 || { echo "model: $tool not found" >&2; exit 2; }
done
mkdir -p "$scratch" || exit 2

# check NAME SOURCE: 0 clean pass, 1 property failed, 3 could not finish
check() {
  name=$1
  source=$2
  log=$scratch/$name.log
  rumur --threads "$threads" --pack-state off --set-capacity 268435456 \
    --output "$scratch/$name.c" "$source" >"$log" 2>&1 || { echo "$name: rumur failed"; cat "$log"; return 3; }
  cc -O2 -mcx16 -o "$scratch/$name" "$scratch/$name.c" -lpthread >>"$log" 2>&1 \
    || { echo "$name: compile failed"; tail -20 "$log"; return 3; }
  start=$(date +%s)
  timeout "$limit" "$scratch/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1/p' "$log")
  if [ "$status" -eq 124 ]; then
    echo "$name: time-out after ${limit} s"
    return 3
  fi
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$states" ]; then
    echo "$name: pass, $states states, ${seconds} s"
    return 0
  fi
  if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log"; then
    echo "$name: FAILED after ${seconds} s, ${states:-unknown} states"
    awk '/error trace for the error/ { getline; getline; sub(/^[[:space:]]+/, ""); print; exit }' "$log"
    grep '^Rule .* fired' "$log" | sed 's/^Rule /  /; s/ fired\.$//' | head -40
    echo "log: $log"
    return 1
  fi
  echo "$name: no verdict after ${seconds} s, exit $status"
  tail -5 "$log"
  return 3
}

# plant NAME: builds the faulty copy, returns its check status
plant() {
  line=$(printf '%s\n' "$plants" | awk -v n="$1" '$1 == n')
  [ -n "$line" ] || { echo "unknown plant $1" >&2; return 2; }
  model=$(printf '%s\n' "$line" | awk '{print $2}')
  edit=$(printf '%s\n' "$line" | sed 's/^[^ ]*  *[^ ]*  *//')
  copy=$scratch/plant-$1.m
  sed "$edit" "$here/$model.m" >"$copy" || return 2
  if cmp -s "$copy" "$here/$model.m"; then
    echo "plant $1: edit did not apply" >&2
    return 2
  fi
  check "plant-$1" "$copy"
}

case ${1:-} in
  "")
    failed=0
    for model in $models; do
      check "$model" "$here/$model.m" || failed=1
    done
    exit $failed
    ;;
  --plant)
    [ $# -eq 2 ] || { echo "usage: run.sh --plant NAME" >&2; exit 2; }
    threads=${MODEL_THREADS:-1}
    plant "$2"
    exit $?
    ;;
  --plants)
    # one thread keeps the search breadth-first, so traces are shortest
    threads=${MODEL_THREADS:-1}
    missed=0
    for fault in $(printf '%s\n' "$plants" | awk 'NF {print $1}'); do
      plant "$fault"
      case $? in
        1) echo "plant $fault: caught" ;;
        0) echo "plant $fault: NOT caught"; missed=1 ;;
        *) echo "plant $fault: could not run"; missed=1 ;;
      esac
    done
    exit $missed
    ;;
  *)
    echo "usage: run.sh [--plant NAME | --plants]" >&2
    echo "with no argument every model must pass; with --plants every planted fault must be caught" >&2
    exit 2
    ;;
esac
