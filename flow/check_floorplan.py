#!/usr/bin/env python3
"""Check that every region of the floorplan holds its cells with their growth and spare, that its flip-flops
packed by control set leave the headroom of its logic tiles, and that every name rule of the plan matches a cell.

usage: check_floorplan.py [--before-review] [--netlist VARIANT=qru.json ...] [--sites device-sites.json]
                          [--control-sets REGION ...] [--known-misses known_misses.txt]
"""
import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_regions as plan

KINDS = ("LUT", "FF", "EBR", "MULT")
SITES = {"TRELLIS_COMB": "LUT", "DP16KD": "EBR", "MULT18X18D": "MULT"}

# sites per netlist cell: a carry cell fills two LUT sites, and a 16x4 distributed RAM four LUT sites
# plus the two of its write slice
WEIGHTS = {"LUT4": ("LUT", 1), "CCU2C": ("LUT", 2), "TRELLIS_DPR16X4": ("LUT", 6), "DP16KD": ("EBR", 1),
           "PDPW16KD": ("EBR", 1), "MULT18X18D": ("MULT", 1), "TRELLIS_FF": ("FF", 1)}
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR"}
KNOWN_MISSES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "known_misses.txt")


def load_sites(path):
    if not os.path.isfile(path):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        environment = dict(os.environ, BELS_OUT=path)
        result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--run",
                                 os.path.join(os.path.dirname(os.path.abspath(__file__)), "dump_bels.py")],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(path):
            sys.exit("check_floorplan.py: nextpnr could not list the device sites\n" + result.stderr[-2000:])
    return json.load(open(path))


def capacity(rectangles, sites):
    counts = collections.Counter()
    for kind, x, y in sites:
        if plan.contains(rectangles, x, y):
            counts[SITES[kind]] += 1
    # every logic tile holds as many flip-flops as LUTs
    counts["FF"] = counts["LUT"]
    return counts


def read_netlist(path):
    try:
        netlist = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"check_floorplan.py: cannot read netlist {path}: {error}")
    modules = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(modules) != 1:
        sys.exit(f"check_floorplan.py: {path} has no single top module")
    module = modules[0]
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names[bit].append(f"{name}[{index}]" if len(net["bits"]) > 1 else name)
    clocks = set()
    drivers, users = {}, collections.defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if port in CLOCK_PORTS:
                    clocks.add(bit)
                elif directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    users[bit].append(name)
    cells = {}
    controls = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            controls[name] = control_set(cell, names)
        directions = cell.get("port_directions", {})
        loads, inputs, outputs = [], [], []
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int) or bit in clocks:
                    continue
                if directions.get(port) == "output":
                    loads += users[bit]
                    outputs += names[bit]
                elif bit in drivers:
                    inputs.append(drivers[bit])
        cells[name] = (cell["type"], loads, inputs, outputs)
    return cells, controls


def net_label(bit, names):
    if not isinstance(bit, int):
        return f"constant {bit}"
    return min(names.get(bit) or [f"net {bit}"], key=lambda name: ("$" in name, len(name), name))


def control_set(cell, names):
    """The settings of a flip-flop that nextpnr-ecp5 requires to be equal within a tile and within a slice:
    (clock, LSR, clock inverted, LSR inverted, asynchronous) and (CE, CE inverted, GSR)."""
    parameters = {key: str(value).strip() for key, value in cell.get("parameters", {}).items()}
    connections = cell["connections"]

    def bit(port):
        bits = connections.get(port) or [None]
        return bits[0]

    clock = bit("CLK")
    clock_inverted = parameters.get("CLKMUX", "CLK") in ("INV", "0")
    lsr_inverted = parameters.get("LSRMUX", "LSR") == "INV"
    lsr = bit("LSR")
    # the packer disconnects an LSR tied to its inactive level, so every such flip-flop has no LSR net
    if lsr is None or lsr == ("1" if lsr_inverted else "0"):
        lsr = None
    asynchronous = parameters.get("SRMODE", "LSR_OVER_CE") == "ASYNC"
    enable_mux = parameters.get("CEMUX", "CE")
    enable = bit("CE")
    if enable_mux in ("0", "1") or enable is None or not isinstance(enable, int):
        enable, enable_inverted = None, enable_mux == "0"
    else:
        enable_inverted = enable_mux == "INV"
    gsr = parameters.get("GSR", "ENABLED") == "ENABLED"
    tile = (net_label(clock, names) if clock is not None else None, clock_inverted,
            net_label(lsr, names) if lsr is not None else None, lsr_inverted, asynchronous)
    return tile, (net_label(enable, names) if enable is not None else None, enable_inverted, gsr)


def tiles_needed(flip_flops):
    """Logic tiles that flip-flops need at best: a slice takes two of one control set, and a tile four slices
    of one clock, LSR net and mode."""
    slices = collections.defaultdict(collections.Counter)
    for tile, slice_key in flip_flops:
        slices[tile][slice_key] += 1
    per_tile = {tile: math.ceil(sum(math.ceil(count / 2) for count in counts.values()) / 4)
                for tile, counts in slices.items()}
    return sum(per_tile.values()), per_tile, slices


FIGURE = re.compile(r"^(\d+)/(\d+)$")
SHARE = re.compile(r"^(\d+)%$")


def share(needed, tiles):
    return f"{needed / tiles:.0%}"


def known_misses(path):
    """Floorplan lines of the known misses, 'floorplan tiles-VARIANT-REGION NEEDED/TILES SHARE% reason', as
    {case: (needed, tiles)}, and the lines that could not be read."""
    misses, problems = {}, []
    if not os.path.isfile(path):
        return misses, problems
    for number, line in enumerate(open(path), start=1):
        words = line.split(None, 4)
        if line.startswith("#") or not words or words[0] != "floorplan":
            continue
        where = f"{path} line {number}"
        figure = FIGURE.match(words[2]) if len(words) > 2 else None
        percent = SHARE.match(words[3]) if len(words) > 3 else None
        if len(words) < 5 or len(words[1].split("-")) != 3 or not words[1].startswith("tiles-") or not figure \
                or not percent:
            problems.append(f"{where} is not 'floorplan tiles-VARIANT-REGION NEEDED/TILES SHARE% reason'")
            continue
        needed, tiles = int(figure.group(1)), int(figure.group(2))
        if tiles == 0 or share(needed, tiles) != words[3]:
            problems.append(f"{where}: {words[3]} is not the share of {needed} in {tiles} tiles")
            continue
        if words[1] in misses:
            problems.append(f"{where}: {words[1]} is listed twice")
            continue
        misses[words[1]] = (needed, tiles)
    return misses, problems


def demand(cells, regions, units):
    antennas = len({name[:name.index("]")] for name in cells if name.startswith("chain[")})
    stripes = ({name: rectangles for name, rectangles in plan.regions(antennas).items() if name not in plan.REGIONS}
               if antennas and units is plan.UNITS else {})
    assigned = plan.assign(cells, antennas, units, stripes, subregions=units is plan.UNITS)
    needs = collections.defaultdict(collections.Counter)
    rules = collections.Counter()
    for name, (kind, _, _, _) in cells.items():
        if kind not in WEIGHTS:
            continue
        region, rule = assigned[name]
        kind_of_site, weight = WEIGHTS[kind]
        if region in stripes:
            needs[region][kind_of_site] += weight
            region = "dsp"
        elif region in plan.SUBREGIONS:
            needs[region][kind_of_site] += weight
            region = plan.SUBREGIONS[region][0]
        needs[region if region in regions else None][kind_of_site] += weight
        rules[rule] += 1
    return needs, stripes, rules, assigned


def enclosing(region, stripes):
    """The region itself and the regions that hold it."""
    if region in stripes:
        return [region, "dsp"]
    if region in plan.SUBREGIONS:
        return [region, plan.SUBREGIONS[region][0]]
    return [region]


def flip_flops_by_region(controls, assigned, stripes):
    result = collections.defaultdict(list)
    for name, keys in controls.items():
        region = assigned.get(name, (None, None))[0]
        for name_of_region in enclosing(region, stripes) if region else [None]:
            result[name_of_region].append(keys)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-review", action="store_true")
    parser.add_argument("--netlist", action="append", default=[], help="VARIANT=qru.json, by default both "
                        "variants under build/ (with --before-review, its unit estimates instead)")
    parser.add_argument("--sites", default="build/device-sites.json")
    parser.add_argument("--control-sets", nargs="+", default=[], metavar="REGION",
                        help="list the control sets of these regions by the tiles they need")
    parser.add_argument("--known-misses", default=KNOWN_MISSES, help="known misses with their figures, by "
                        "default tests/known_misses.txt")
    arguments = parser.parse_args()

    if arguments.before_review:
        regions, units, estimates = plan.REGIONS_BEFORE_REVIEW, plan.UNITS_BEFORE_REVIEW, plan.ESTIMATES_BEFORE_REVIEW
    else:
        regions, units, estimates = plan.REGIONS, plan.UNITS, plan.ESTIMATES
    sites = load_sites(arguments.sites)
    have = {name: capacity(rectangles, sites) for name, rectangles in regions.items()}
    failed = []

    # the grid constants of the plan must be those of the device
    columns = sorted({x for kind, x, y in sites if kind == "MULT18X18D"})
    rows = sorted({y for kind, x, y in sites if kind == "MULT18X18D"})
    if tuple(columns) != plan.MULTIPLIER_COLUMNS or tuple(rows) != plan.MULTIPLIER_ROWS:
        failed.append("the multiplier columns or rows of flow/floorplan_regions.py are not the device's")
    for kind, x, y in sites:
        if plan.contains([(2, plan.FIRST_ROW, 124, plan.LAST_ROW)], x, y) and (kind == "TRELLIS_COMB") == (y in plan.HARD_ROWS):
            failed.append(f"a {kind} site at ({x}, {y}) does not match the hard rows of flow/floorplan_regions.py")
            break
    for kind, x, y in sites:
        inside = [name for name, rectangles in regions.items() if plan.contains(rectangles, x, y)]
        if len(inside) > 1:
            failed.append(f"regions {' and '.join(inside)} share the site at ({x}, {y})")
            break
    subregions = {} if arguments.before_review else plan.SUBREGIONS
    for name, (parent, rectangles) in subregions.items():
        for x0, y0, x1, y1 in rectangles:
            if not all(plan.contains(regions[parent], x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)):
                failed.append(f"sub-region {name} leaves its region {parent}")
    for kind, x, y in sites:
        inside = [name for name, (_, rectangles) in subregions.items() if plan.contains(rectangles, x, y)]
        if len(inside) > 1:
            failed.append(f"sub-regions {' and '.join(inside)} share the site at ({x}, {y})")
            break

    netlists = arguments.netlist
    if not netlists and not arguments.before_review:
        netlists = ["A=build/A/synth/qru.json", "B=build/B/synth/qru.json"]
    judged = {}
    stale = []
    for item in netlists:
        if "=" not in item:
            sys.exit(f"check_floorplan.py: --netlist takes VARIANT=path, not {item}")
        variant, path = item.split("=", 1)
        cells, controls = read_netlist(path)
        stale += [f"variant {variant}: the rule {prefix} of flow/floorplan_regions.py matches no cell"
                  for prefix in plan.stale_rules(cells, units)]
        judged[variant] = demand(cells, regions, units) + (controls,)

    header = f"{'':18s}" + "".join(f"{kind + ' need/have':>18s}" for kind in KINDS) + f"{'FF use':>9s}"
    for variant, (needs, stripes, rules, _, _) in judged.items():
        print(f"variant {variant}, synthesized netlist, with growth and spare")
        print(header)
        inner = {name: rectangles for name, (_, rectangles) in subregions.items()}
        for name, rectangles in list(regions.items()) + list(stripes.items()) + list(inner.items()):
            sites_here = have[name] if name in have else capacity(rectangles, sites)
            growth = plan.GROWTH.get("dsp" if name in stripes else subregions.get(name, (name,))[0], 1.0)
            needed = {kind: math.ceil(needs[name][kind] * growth * plan.SPARE - 1e-9) for kind in KINDS}
            short = [kind for kind in KINDS if needed[kind] > sites_here[kind]]
            # EBR rows are kept below full for the routing beside them
            row_limit = math.floor(plan.EBR_ROW_SHARE * sites_here["EBR"])
            crowded = name in regions and math.ceil(needs[name]["EBR"] * growth - 1e-9) > row_limit
            use = f"{needed['FF'] / sites_here['FF']:.0%}" if sites_here["FF"] else "-"
            label = name if name in regions else f"  {name}"
            marks = {kind: "!" if kind in short or (kind == "EBR" and crowded) else " " for kind in KINDS}
            print(f"{label:18s}" + "".join(f"{needed[kind]:>10d}/{sites_here[kind]:<7d}{marks[kind]}"
                                            for kind in KINDS) + f"{use:>9s}")
            failed += [f"variant {variant}: {name} is short of {kind}" for kind in short]
            if crowded:
                failed.append(f"variant {variant}: {name} needs more EBRs than {plan.EBR_ROW_SHARE:.0%} of its "
                              f"sites ({row_limit})")
        free = needs[None]
        print(f"cells by rule: {dict(sorted(rules.items()))}")
        print(f"cells outside every region: {free['LUT']} LUT sites, {free['FF']} flip-flops, "
              f"{free['EBR']} EBRs, {free['MULT']} multipliers")
        print()

    # flip-flops packed by control set, without growth and spare, against the headroom of the logic tiles
    misses_file = os.path.relpath(arguments.known_misses)
    misses, unread = known_misses(misses_file)
    failed += unread
    crowded_regions = []
    for variant, (_, stripes, _, assigned, controls) in judged.items():
        by_region = flip_flops_by_region(controls, assigned, stripes)
        print(f"variant {variant}, flip-flops packed by control set, headroom {plan.TILE_HEADROOM:.0%} of the "
              f"logic tiles")
        print(f"{'':18s}{'flip-flops':>11s}{'control sets':>14s}{'tiles needed':>14s}{'tiles':>7s}{'use':>6s}")
        inner = {name: rectangles for name, (_, rectangles) in subregions.items()}
        for name, rectangles in list(regions.items()) + list(stripes.items()) + list(inner.items()):
            sites_here = have[name] if name in have else capacity(rectangles, sites)
            tiles = sites_here["LUT"] // 8
            flip_flops = by_region[name]
            count, _, _ = tiles_needed(flip_flops)
            over = count > plan.TILE_HEADROOM * tiles
            label = name if name in regions else f"  {name}"
            print(f"{label:18s}{len(flip_flops):>11d}{len(set(flip_flops)):>14d}{count:>14d}{tiles:>7d}"
                  f"{count / tiles:>6.0%}{' !' if over else ''}")
            if over:
                crowded_regions.append((f"tiles-{variant}-{name}", count, tiles,
                                        f"variant {variant}: {name} needs {count} of its {tiles} logic tiles "
                                        f"({share(count, tiles)}) for its flip-flops packed by control set, above "
                                        f"the headroom of {plan.TILE_HEADROOM:.0%}"))
        print(f"flip-flops outside every region: {len(by_region[None])}")

        # planted: single flip-flops on LSR nets of their own, which the count must find too many for the
        # control region
        tiles = have["control"]["LUT"] // 8
        planted = {f"registers.planted_crowd_{index}": ("TRELLIS_FF", [], [], [])
                   for index in range(math.floor(plan.TILE_HEADROOM * tiles) + 1)}
        places = plan.assign(planted, 0, units)
        crowd = list(by_region["control"]) + [(("planted", False, name, False, True), (None, False, False))
                                              for name in planted if places[name][0] == "control"]
        if tiles_needed(crowd)[0] <= plan.TILE_HEADROOM * tiles:
            failed.append(f"variant {variant}: {len(planted)} planted control sets in the control region were "
                          f"not found above the headroom")
        else:
            print(f"planted: {len(planted)} control sets of one flip-flop in the control region caught")

        for name in arguments.control_sets:
            if name not in by_region:
                sys.exit(f"check_floorplan.py: no flip-flop of variant {variant} lies in region {name}")
            _, per_tile, slices = tiles_needed(by_region[name])
            print(f"variant {variant}, control sets of {name} by the tiles they need")
            print(f"  {'tiles':>5s} {'flip-flops':>10s} {'CE nets':>7s}  clock / LSR / mode / CE")
            for key, count in sorted(per_tile.items(), key=lambda item: (-item[1], str(item[0])))[:12]:
                clock, clock_inverted, lsr, lsr_inverted, asynchronous = key
                enables = collections.Counter()
                for (enable, _, _), count_here in slices[key].items():
                    enables[enable or "none"] += count_here
                mode = "async" if asynchronous else "sync"
                widest = enables.most_common(1)[0]
                shown = f"{widest[0]}" + (f" ({widest[1]} flip-flops) and others" if len(enables) > 1 else "")
                print(f"  {count:>5d} {sum(slices[key].values()):>10d} {len(enables):>7d}  "
                      f"{clock}{' inverted' if clock_inverted else ''} / {lsr or 'none'}{' inverted' if lsr_inverted else ''}"
                      f" / {mode} / {shown}")
        print()

    for variant, figures in estimates.items():
        print(f"variant {variant}, unit estimates, with growth and spare" + ("" if judged else " (judged)"))
        print(f"{'':18s}" + "".join(f"{kind + ' need/have':>18s}" for kind in ("LUT", "EBR", "MULT")))
        for name in regions:
            luts, ebrs, multipliers = figures.get(name, (0, 0, 0))
            growth = plan.GROWTH.get(name, 1.0) * plan.SPARE
            needed = {"LUT": luts, "EBR": ebrs, "MULT": multipliers}
            cells = ""
            for kind in ("LUT", "EBR", "MULT"):
                value = math.ceil(needed[kind] * growth - 1e-9)
                short = value > have[name][kind]
                cells += f"{value:>10d}/{have[name][kind]:<7d}{'!' if short else ' '}"
                if short and not judged:
                    failed.append(f"estimate {variant}: region {name} is short of {kind}")
            print(f"{name:18s}{cells}")
        print()

    for reason in failed:
        print("SHORT:", reason)
    # a listed region holds only at its listed figure, so that it cannot grow or lose tiles unseen
    listed = []
    for case, count, tiles, reason in crowded_regions:
        if case not in misses:
            failed.append(reason)
            print(f"FAIL floorplan {case}: {reason}")
            continue
        listed_count, listed_tiles = misses[case]
        was = f"{listed_count}/{listed_tiles} {share(listed_count, listed_tiles)}"
        now = f"{count}/{tiles} {share(count, tiles)}"
        if count > listed_count or tiles < listed_tiles:
            failed.append(f"{reason}, beyond its figure {was} in {misses_file}")
            print(f"FAIL floorplan {case}: {reason}, beyond its figure {was} in {misses_file} (now {now})")
            continue
        listed.append(case)
        print(f"FAIL floorplan {case}: {reason} (listed in {misses_file} at {was}, not counted)")
        if count < listed_count or tiles > listed_tiles:
            print(f"NOTE: {case} improved from {was} to {now}, so its figure in {misses_file} can be lowered")
    crowded_cases = {case for case, _, _, _ in crowded_regions}
    for case in sorted(set(misses) - crowded_cases):
        _, variant, name = case.split("-")
        if variant not in judged:
            continue
        if name not in regions and name not in judged[variant][1] and name not in subregions:
            failed.append(f"{misses_file} lists {case}, but variant {variant} has no region {name}")
            print(f"SHORT: {failed[-1]}")
        else:
            print(f"NOTE: {case} is listed in {misses_file} but is within the headroom now")
    for reason in stale:
        print("STALE:", reason)
    verdict = "SHORT" if failed else "STALE RULES" if stale else "fits"
    if listed and verdict == "fits":
        verdict = f"fits, except the known misses {', '.join(listed)}"
    print("floorplan budget:", verdict,
          "(synthesized netlists " + ", ".join(judged) + ")" if judged else "(unit estimates)")
    return 1 if failed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
