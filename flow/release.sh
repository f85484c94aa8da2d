#!/bin/bash
# usage: flow/release.sh    (make release)
#        flow/release.sh --record CLONE OUT.md    (the record of an earlier run in CLONE, nothing run again)
# RELEASE_PNR_JOBS, RELEASE_SIM_JOBS and RELEASE_THREADS (per simulation check) lower the parallelism
# on a shared machine, and RELEASE_PNR_LIMIT (seconds) ends a place and route run whose router does
# not converge.
set -u

# write_record SHORT STARTED: the record of the release run whose outputs lie under build/ of the current
# folder, on stdout, with a nonzero exit when the release is not met
write_record() {
  python3 - "$@" <<'EOF'
import csv
import json
import os
import re
import subprocess
import sys

short, started = sys.argv[1], sys.argv[2]
results = "build/release"
COUNT = re.compile(r"^(?:\w+: )?\d+ passed, \d+ failed")


def routed(variant, seed):
    try:
        log = open(f"build/{variant}/seed{seed}/pnr.log", errors="replace").read()
    except OSError:
        return "no log"
    if "Info: Routing complete." in log:
        return "yes"
    try:
        release_log = open(f"{results}/pnr-{variant}-{seed}.log", errors="replace").read()
    except OSError:
        release_log = ""
    # the second router runs only after the first passed the route limit
    if "timed out" in release_log or "routing again with router2" in log:
        return "timed out"
    return "no"


def outcome(name):
    try:
        status, seconds = open(f"{results}/{name}.result").read().split()
    except (OSError, ValueError):
        return "not run", 0, "no result"
    lines = [line.strip() for line in open(f"{results}/{name}.log", errors="replace")
             if line.strip() and not re.match(r"make\[\d+\]: (Entering|Leaving) directory", line)]
    counts = [line for line in lines if COUNT.match(line)]
    sizes = [f"{match.group(1)} {match.group(2)} of {match.group(3)}" for match in
             (re.match(r"(LUT sites|flip-flops|EBRs|multipliers)\s+(\d+)\s+(\d+)", line) for line in lines) if match]
    detail = counts[-1] if counts else ", ".join(sizes) if sizes else lines[-1] if lines else "nothing found"
    detail = detail.replace(os.getcwd() + "/", "").replace("|", "/")
    return status, int(seconds), detail[:110]


def version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True)
        text = result.stdout + result.stderr
    except OSError:
        return "not found"
    return text.strip().splitlines()[0] if text.strip() else "unknown"


def minutes(seconds):
    return f"{seconds // 60} min {seconds % 60:02d} s"


checks = ["options", "pins", "floorplan", "region-crossings", "tests", "model", "synth-A", "synth-B", "placement-shell"]
for variant in "AB":
    for seed in "1234":
        checks += [f"{kind}-{variant}-{seed}" for kind in ("pnr", "timing", "paths", "hops", "hold", "crossings",
                                                              "placement", "bitstream")]
checks += ["converter-sweep", "toplevel", "fourstate", "coverage", "gate-A", "gate-B", "rates", "identity"]
outcomes = {name: outcome(name) for name in checks}

# closure: every seed of both variants must route within the route limit and pass its clocks, hold,
# crossings and regions
CLOSURE = {"timing": "clocks", "hold": "hold", "crossings": "crossings", "placement": "regions"}
verdicts = {}
open_seeds = []
for variant in "AB":
    missed = {}
    for seed in "1234":
        state = routed(variant, seed)
        failing = [label for kind, label in CLOSURE.items() if outcomes[f"{kind}-{variant}-{seed}"][0] != "pass"]
        if state == "timed out":
            missed[seed] = "not routed within the route limit"
        elif state != "yes":
            missed[seed] = "not routed" if state == "no" else "no place and route log"
        elif failing:
            missed[seed] = "fails " + ", ".join(failing)
    open_seeds += [f"{variant} seed {seed} ({reason})" for seed, reason in missed.items()]
    closing = [seed for seed in "1234" if seed not in missed]
    verdicts[f"closure-{variant}"] = (
        "fail" if missed else "pass",
        "seeds closing: " + (", ".join(closing) or "none")
        + "".join(f"; seed {seed} {reason}" for seed, reason in missed.items()))
    packed = outcomes[f"bitstream-{variant}-1"][0]
    verdicts[f"bitstream-{variant}"] = (packed, "seed 1 packs" if packed == "pass" else "no bitstream from seed 1")

# loop path: expected when the netlist has loop cells, when their count could not be read, or with
# RELEASE_LOOP=1. Then every seed's path report must hold a loop group with timed endpoints. Until then
# the row says that the loop is not built, and every seed's report must say that it found no loop cells.
for variant in "AB":
    try:
        counted = open(f"{results}/loop-cells-{variant}.log").read()
        netlist_cells = int(re.match(r"(\d+) loop cells", counted).group(1))
    except (OSError, AttributeError):
        netlist_cells = None
    expected = netlist_cells != 0 or os.path.exists(f"{results}/loop.expected")
    figures, missing = [], []
    for seed in "1234":
        try:
            loop = json.load(open(f"build/{variant}/seed{seed}/loop.json"))
            cells, endpoints = int(loop["cells"]), int(loop["endpoints"])
        except (OSError, ValueError, KeyError, TypeError):
            missing.append(f"seed {seed} has no loop group")
            continue
        if expected and not endpoints:
            missing.append(f"seed {seed} has {cells} loop cells and no loop endpoint")
        elif not expected and cells:
            missing.append(f"seed {seed} has {cells} loop cells that the netlist count missed")
        elif expected:
            worst = min(clock["worst_slack_ns"] for clock in loop["clocks"].values())
            figures.append(f"seed {seed} {endpoints} endpoints, worst {worst:.2f} ns")
    if missing:
        verdicts[f"loop-{variant}"] = ("fail", "; ".join(missing))
    elif expected:
        verdicts[f"loop-{variant}"] = ("pass", "; ".join(figures))
    else:
        verdicts[f"loop-{variant}"] = ("not built", "no loop cells in the netlist, and every seed's path report says so")

judged = ["options", "pins", "floorplan", "region-crossings", "tests", "model", "synth-A", "synth-B", "placement-shell",
          "converter-sweep", "toplevel", "fourstate", "coverage", "gate-A", "gate-B", "rates", "identity"]
failed = [name for name in judged if outcomes[name][0] != "pass"]
failed += [name for name, (status, _) in verdicts.items() if status not in ("pass", "not built")]
failed += [f"hops-{variant}-{seed}" for variant in "AB" for seed in "1234"
           if routed(variant, seed) == "yes" and outcomes[f"hops-{variant}-{seed}"][0] != "pass"]

print(f"# Release run, commit {short}\n")
print(f"`flow/release.sh` cloned commit {short} into a fresh folder and ran every release check there, "
      f"starting {started}. The run took {minutes(int(open(f'{results}/total.seconds').read()))}. "
      f"Tools: {version(['yosys', '-V'])}, {version(['nextpnr-ecp5', '--version'])}, "
      f"{version(['verilator', '--version'])}, {version(['iverilog', '-V'])}.\n")
if open_seeds:
    others = [name for name in failed if not name.startswith("closure-")]
    print(f"The release is not met, because not every seed closes: {'; '.join(open_seeds)}."
          + (f" Other checks failed: {', '.join(others)}." if others else "") + "\n")
elif failed:
    print(f"The release is not met. Failed: {', '.join(failed)}.\n")
else:
    print("Every release check passed.\n")

print("## Release checks\n")
print("| Check | Result | Figure |")
print("|---|---|---|")
names = {"options": "no allow-fail or allow-unconstrained option", "pins": "every port has its pin and standard",
         "synth-A": "synthesis of variant A", "synth-B": "synthesis of variant B",
         "floorplan": "floorplan budget", "tests": "test suites", "model": "Murphi models",
         "region-crossings": "every connection between regions registered at both ends",
         "fourstate": "four-state run (Icarus)", "coverage": "line coverage of rtl/", "gate-A": "gate-level smoke test, variant A",
         "gate-B": "gate-level smoke test, variant B",
         "rates": "full-length rates",
         "identity": "USERCODE of every bitstream and BUILD_ID of both gate-level tests",
         "placement-shell": "shell cells of A and B in the same regions (seed 1)",
         "toplevel": "every top-level case on both variants",
         "converter-sweep": "converter static phase on every tap, both variants"}
for name in judged[:9]:
    print(f"| {names.get(name, name)} | {outcomes[name][0]} | {outcomes[name][2]} |")
for variant in "AB":
    status, detail = verdicts[f"closure-{variant}"]
    print(f"| variant {variant}: clocks, hold, crossings and regions on every seed | {status} | {detail} |")
    status, detail = verdicts[f"bitstream-{variant}"]
    print(f"| variant {variant}: bitstream | {status} | {detail} |")
    status, detail = verdicts[f"loop-{variant}"]
    print(f"| variant {variant}: loop path group on every seed | {status} | {detail} |")
for name in judged[9:]:
    print(f"| {names.get(name, name)} | {outcomes[name][0]} | {outcomes[name][2]} |")

print("\n## Place and route by seed\n")
print("A seed closes when it routes within the route limit and its clocks, hold, crossings and regions pass, and "
      "every seed of both variants must close. nextpnr stops with an error when a clock misses its constraint, so "
      "the bitstream is only written for a run that meets every clock.\n")
print("| Run | Routed | Clocks | Paths | Hold | Crossings | Regions | Bitstream | Time |")
print("|---|---|---|---|---|---|---|---|---|")
for variant in "AB":
    for seed in "1234":
        row = [outcomes[f"{kind}-{variant}-{seed}"]
               for kind in ("pnr", "timing", "paths", "hold", "crossings", "placement", "bitstream")]
        print(f"| {variant} seed {seed} | {routed(variant, seed)} | " + " | ".join(item[0] for item in row[1:])
              + f" | {minutes(row[0][1])} |")

print("\n## Setup paths by seed\n")
print("`flow/report_paths.py` times every register-to-register path of a routed run from its SDF and passes when its "
      "worst path of every clock is nextpnr's critical path within 0.1 ns (Paths above). Every endpoint below 10% "
      "of its period is in `paths.csv` of the run, grouped by unit and region in `path-groups.csv`. The three worst "
      "groups of each run:\n")
print("| Run | Clock | From (region) | To (region) | Endpoints | Worst slack | Levels | Routing |")
print("|---|---|---|---|---|---|---|---|")
for variant in "AB":
    for seed in "1234":
        try:
            with open(f"build/{variant}/seed{seed}/path-groups.csv", newline="") as handle:
                groups = list(csv.DictReader(handle))
        except OSError:
            print(f"| {variant} seed {seed} | no report | | | | | | |")
            continue
        if not groups:
            print(f"| {variant} seed {seed} | none below 10% | | | | | | |")
        for group in groups[:3]:
            print(f"| {variant} seed {seed} | {group['clock'].replace('$glbnet$', '')} | {group['start_unit']} "
                  f"({group['start_region']}) | {group['end_unit']} ({group['end_region']}) | {group['endpoints']} "
                  f"| {float(group['slack_ns']):.2f} ns | {group['levels']} | {float(group['routing_share']):.0%} |")

print("\n## Long hops by seed\n")
print("`flow/long_hops.py` lists every routed connection longer than half the die on a path with less than a tenth "
      "of its period in slack, and every loop connection longer than half the die whatever its slack. The table "
      "gives the first kind and the tightest loop connection of each seed; every loop connection is in "
      "`long-hops.md` of the seed's run folder.\n")
for variant in "AB":
    for seed in "1234":
        label = f"{variant} seed {seed}"
        try:
            lines = [line.strip() for line in open(f"{results}/hops-{variant}-{seed}.log", errors="replace")
                     if line.startswith(label + ":") or line.startswith("long_hops.py")]
        except OSError:
            lines = []
        print(f"- {label}: " + ("; ".join(line[len(label) + 2:] if line.startswith(label) else line
                                          for line in lines) or "no report"))
rows = []
for variant in "AB":
    for seed in "1234":
        try:
            found = [line.rstrip("\n") for line in open(f"build/{variant}/seed{seed}/long-hops.md")][2:]
            rows += [row for row in found if "(loop)" not in row] + [row for row in found if "(loop)" in row][:1]
        except OSError:
            pass
if rows:
    print("\n| Run | Clock | Net | Sinks | Slack | Wire | Share | From (region) | To (region) |")
    print("|---|---|---|---|---|---|---|---|---|")
    print("\n".join(rows))

print("\n## Clocks\n")
estimates = set()
for variant in "AB":
    reports = {}
    for seed in "1234":
        try:
            reports[seed] = json.load(open(f"build/{variant}/seed{seed}/report.json"))
            continue
        except (OSError, ValueError):
            pass
        # a run stopped by the time limit leaves no report, and its log holds only the placement estimate
        try:
            log = open(f"build/{variant}/seed{seed}/pnr.log", errors="replace").read()
        except OSError:
            continue
        usage = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", log)
        routed = "Info: Routing complete." in log
        if routed:
            log = log[log.rindex("Info: Routing complete."):]
        else:
            estimates.add((variant, seed))
        found = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)", log)
        if found:
            reports[seed] = {"fmax": {clock: {"achieved": float(achieved), "constraint": float(target)}
                                      for clock, achieved, target in found},
                             "utilization": {cell: {"used": int(used), "available": int(available)}
                                             for cell, used, available in usage}}
    if not reports:
        print(f"Variant {variant}: no timing report was written.\n")
        continue
    clocks = sorted({clock for report in reports.values() for clock in report.get("fmax", {})})
    print(f"Variant {variant}, achieved MHz against the constraint:\n")
    print("| Clock | Target | " + " | ".join(f"seed {seed}" for seed in "1234") + " |")
    print("|---|---|" + "---|" * 4)
    for clock in clocks:
        target = next(report["fmax"][clock]["constraint"] for report in reports.values() if clock in report["fmax"])
        cells = []
        for seed in "1234":
            figure = reports.get(seed, {}).get("fmax", {}).get(clock)
            marker = " (placed)" if (variant, seed) in estimates else ""
            cells.append(f"{figure['achieved']:.2f}{marker}" if figure else "-")
        print(f"| {clock.replace('$glbnet$', '')} | {target:.2f} | " + " | ".join(cells) + " |")
    print()
    if any(item[0] == variant for item in estimates):
        print("A figure marked (placed) is nextpnr's estimate after placement, from a run that did not finish "
              "routing.\n")
    first = reports.get("1") or next(iter(reports.values()))
    usage = first.get("utilization", {})
    parts = [f"{cell} {usage[cell]['used']:,} of {usage[cell]['available']:,}"
             for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D") if cell in usage]
    if parts:
        print(f"Utilization of variant {variant}: " + ", ".join(parts) + ".\n")

print("## Simulation\n")
try:
    summary = json.load(open("build/coverage/summary.json"))
    print(f"Line coverage of `rtl/` by the top-level testbench is {summary['percent']:.1f}% against "
          f"{summary['threshold']:.0f}%.", end=" ")
    suites = json.load(open("build/suite-coverage/summary.json"))
    files = sorted(suites["files"].items(), key=lambda item: item[1][0] / max(item[1][1], 1))[:5]
    print(f"With every unit suite it is {suites['percent']:.1f}%, and every file must reach "
          f"{suites['threshold']:.0f}%. The least covered files are " +
          ", ".join(f"`{name}` {100.0 * hit / lines:.1f}%" for name, (hit, lines) in files) + ".\n")
except (OSError, ValueError, KeyError, ZeroDivisionError):
    print("Coverage wrote no summary.\n")
try:
    rates = json.load(open("build/rates/summary.json"))
    print("| Variant | Direction | Whole slots | Bytes per slot | Mb/s per slot | Mb/s between ticks |")
    print("|---|---|---|---|---|---|")
    for variant, run in sorted(rates.items()):
        for direction, figure in sorted(run.get("figures", {}).items()):
            measured = figure.get("measured_rate")
            between = f"{measured:.2f}" if measured else "-"
            print(f"| {variant} | {direction} | {figure['slots']} | {figure['bytes_per_slot']:.0f} | "
                  f"{figure['rate']:.2f} | {between} |")
    print("\nThe target is 61,440 bytes per slot and 983.04 Mb/s in each direction, 30,720 bytes on each port.\n")
except (OSError, ValueError):
    print("The rate run wrote no summary.\n")

print("## Times\n")
print("| Check | Time |")
print("|---|---|")
for name in ["tests", "converter-sweep", "model", "synth-A", "synth-B", "fourstate", "coverage", "gate-A", "gate-B",
             "rates"]:
    print(f"| {name} | {minutes(outcomes[name][1])} |")
print("\nThe logs are in `build/release/` of the clone, under `/var/cache/quesnel-ru/release/`.")
sys.exit(1 if failed else 0)
EOF
}

if [ "${1:-}" = --record ]; then
  if [ $# -ne 3 ] || [ ! -d "$2/build/release" ]; then
    echo "release: usage: flow/release.sh --record CLONE OUT.md, with CLONE/build/release from an earlier run" >&2
    exit 2
  fi
  out=$(realpath -m "$3")
  cd "$2" || exit 2
  short=$(git rev-parse --short HEAD) || exit 2
  started=$(date -u -r .git/HEAD +"%Y-%m-%d %H:%M UTC")
  write_record "$short" "$started" > "$out"
  verdict=$?
  echo "release: wrote $out"
  exit $verdict
fi

repo=$(git rev-parse --show-toplevel) || exit 2
commit=$(git -C "$repo" rev-parse HEAD) || exit 2
short=$(git -C "$repo" rev-parse --short HEAD)
work=${RELEASE_DIR:-/var/cache/quesnel-ru/release}/$commit
pnr_jobs=${RELEASE_PNR_JOBS:-8}
sim_jobs=${RELEASE_SIM_JOBS:-2}
threads=${RELEASE_THREADS:-3}
pnr_limit=${RELEASE_PNR_LIMIT:-14400}
started=$(date -u +"%Y-%m-%d %H:%M UTC")
begin=$SECONDS

# clean clone, so that only committed files take part
if [ -n "$(git -C "$repo" status --porcelain --untracked-files=no)" ]; then
  echo "release: the working tree has uncommitted changes; the run uses commit $short without them"
fi
rm -rf "$work"
git clone --quiet --no-hardlinks "$repo" "$work" || exit 2
git -C "$work" checkout --quiet --detach "$commit" || exit 2
cd "$work" || exit 2
results=build/release
mkdir -p "$results"
echo "release: commit $short in $work"

# check NAME COMMAND...: the outcome, time and log of one check
check() {
  local name=$1 start=$SECONDS status=fail code
  shift
  "$@" > "$results/$name.log" 2>&1
  code=$?
  if [ $code -eq 0 ]; then status=pass; fi
  if [ $code -eq 124 ]; then echo "timed out after $((SECONDS - start)) s" >> "$results/$name.log"; fi
  echo "$status $((SECONDS - start))" > "$results/$name.result"
  echo "release: $name $status after $((SECONDS - start)) s"
}

# queue LIMIT NAME COMMAND...: a check started in the background once fewer than LIMIT run
queue() {
  local limit=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$limit" ]; do wait -n; done
  check "$@" &
}

place_and_route() {
  local variant=$1 seed=$2
  local out=build/$variant/seed$seed
  local options=()
  # A's placements log every legaliser call, which flow/legaliser_calls.py counts per region and heap
  # iteration; the log changes no placement
  if [ "$variant" = A ]; then options=(--debug-placer); fi
  check pnr-$variant-$seed timeout "$pnr_limit" flow/pnr.sh build/$variant/synth/qru.json "$out" "$seed" "${options[@]}"
  check timing-$variant-$seed python3 flow/report_pnr.py "$out/report.json" "$out/pnr.log"
  # the loop is expected unless the netlist was read and has no loop cells, so that a seed whose report lacks
  # the loop group fails
  local loop=(--expect-loop)
  if [ "${RELEASE_LOOP:-0}" != 1 ] && grep -q "^0 loop cells" "$results/loop-cells-$variant.log" 2>/dev/null; then
    loop=()
  fi
  check paths-$variant-$seed python3 flow/report_paths.py "$out" --label "$variant seed $seed" "${loop[@]}"
  check hops-$variant-$seed python3 flow/long_hops.py "$out" --label "$variant seed $seed" \
    --markdown "$out/long-hops.md" "${loop[@]}"
  check hold-$variant-$seed python3 flow/check_hold.py "$out/routed.json" "$out/routed.sdf" flow/crossings.csv
  check crossings-$variant-$seed python3 flow/check_crossings.py "$out/routed.json" "$out/routed.sdf" \
    flow/crossings.csv
  check placement-$variant-$seed python3 flow/check_placement.py "$out"
  check bitstream-$variant-$seed test -s "$out/qru.bit"
}

# implementation: both syntheses, then eight place and route runs
(
  check synth-A make synth VARIANT=A &
  check synth-B make synth VARIANT=B &
  wait
  check floorplan python3 flow/check_floorplan.py --netlist A=build/A/synth/qru.json --netlist B=build/B/synth/qru.json
  check region-crossings python3 flow/check_region_crossings.py --plant --report "$results/region-crossings.md" \
    A=build/A/synth/qru.json B=build/B/synth/qru.json
  check loop-cells-A python3 flow/report_paths.py --loop-cells build/A/synth/qru.json
  check loop-cells-B python3 flow/report_paths.py --loop-cells build/B/synth/qru.json
  if [ "${RELEASE_LOOP:-0}" = 1 ]; then echo "RELEASE_LOOP=1" > "$results/loop.expected"; fi
  for variant in A B; do
    for seed in 1 2 3 4; do
      while [ "$(jobs -rp | wc -l)" -ge "$pnr_jobs" ]; do wait -n; done
      place_and_route $variant $seed &
    done
  done
  wait
  check placement-shell python3 flow/check_placement.py build/A/seed1 build/B/seed1
) &

# simulation and the lighter checks
(
  check options sh -c 'test -f Makefile && test -f flow/pnr.sh &&
    ! grep -n -e "allow-fail" -e "allow-unconstrained" Makefile flow/pnr.sh'
  check pins python3 flow/pinplan.py --check
  queue "$sim_jobs" tests flow/run_tests.py
  queue "$sim_jobs" converter-sweep python3 tb/unit/io/run.py --case static_phase --sweep --jobs "$threads"
  queue "$sim_jobs" model make model
  queue "$sim_jobs" toplevel make -C tb/top run-release
  queue "$sim_jobs" fourstate bash tb/fourstate/run.sh A B
  # the unit suites' coverage is taken in a clone of its own, because their simulators must be built afresh
  # with coverage while the test suites build theirs here
  queue "$sim_jobs" coverage sh -c "python3 flow/coverage.py --out build/coverage --jobs $threads &&
    git clone -q . build/suite-tree && cd build/suite-tree &&
    python3 flow/suite_coverage.py --top ../coverage --out ../suite-coverage --jobs $threads"
  queue "$sim_jobs" gate-A python3 tb/gate/run.py --variant A --out build/gate/A --jobs "$threads"
  queue "$sim_jobs" gate-B python3 tb/gate/run.py --variant B --out build/gate/B --jobs "$threads"
  queue "$sim_jobs" rates python3 tb/rates/run.py --out build/rates --jobs "$threads"
  wait
) &

wait

# build identity: equal within a variant and different between the variants
identity=()
for variant in A B; do
  for seed in 1 2 3 4; do identity+=("$variant=build/$variant/seed$seed/qru.bit"); done
  identity+=("$variant=build/gate/$variant/identity.txt")
done
check identity python3 flow/read_usercode.py --compare "${identity[@]}"
echo "$((SECONDS - begin))" > "$results/total.seconds"

# the record
mkdir -p runs
write_record "$short" "$started" > "runs/release-$short.md"
verdict=$?
cp "runs/release-$short.md" "$repo/runs/release-$short.md"
echo "release: wrote runs/release-$short.md"
exit $verdict
