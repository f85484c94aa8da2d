# nextpnr pre-place script, run after flow/floorplan.py: fixed sites for the slot buffer banks of EBR rows 46
# and 22 and for the register stages of their write ports.
#
# The slots band is 4 logic rows high. HeAP's spreader does not know the floorplan regions, so it spreads the
# band's cells into the rows around it, and the legaliser then has to bring them back into the band, where
# they rip each other up. In every heap iteration of B seed 1 and A seed 1 most of the legaliser's calls went
# to the write stages of row 46 (about 160,000 of 195,000 per iteration), and past eight calls per cell
# nextpnr gives up (runs/slot-band-legaliser.md). The write chain is a regular structure, so it is placed
# here: the 30 banks of the row on evenly spaced EBR sites in bank order, and the flip-flops of each reset
# group of stages (one control set: clock and LSR net) in whole logic tiles of rows 47 and 48, centred on the
# banks that the group writes. The read groups, their logic and the reset copies that start a row stay with
# the placer. Row 22 lies at the lower edge of the top band, where its write stages churned the same way in A
# (80,000 extra calls in one iteration), so its banks and stages, in rows 21 and 20 above it, are placed alike.
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import floorplan_regions as plan

# EBR row, the region of its banks and write stages, the logic rows of the stages, and the columns
ROWS = [(46, "slots", (47, 48), 2, 120), (22, "top", (21, 20), 8, 124)]

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell


def region(cell):
    return str(cell.attrs["FLOORPLAN_REGION"]) if "FLOORPLAN_REGION" in cell.attrs else None


def net_name(cell, port):
    ports = cell.ports
    if port not in ports or ports[port].net is None:
        return None
    return ports[port].net.name


# sites of the device
all_ebr_sites = collections.defaultdict(dict)
all_ff_sites = collections.defaultdict(list)
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    if kind == "DP16KD":
        all_ebr_sites[location.y][location.x] = bel
    elif kind == "TRELLIS_FF":
        all_ff_sites[(location.x, location.y)].append((location.z, bel))
for tile in all_ff_sites:
    all_ff_sites[tile].sort()


def place_row(BAND_ROW, REGION, STAGE_ROWS, FIRST_COLUMN, LAST_COLUMN):
    ebr_sites = all_ebr_sites[BAND_ROW]
    ff_sites = all_ff_sites

    # the banks of the row, in bank order
    banks = []
    for name, cell in cells.items():
        match = re.match(r"uplink\.buffer\.group\[(\d+)\]\.bank\[(\d+)\]\.", name)
        if match and cell.type == "DP16KD" and region(cell) == REGION:
            banks.append(((int(match.group(1)), int(match.group(2))), name))
    banks.sort()
    if not banks:
        print("slot_band: ERROR: no slot buffer bank of the slots band found", flush=True)
        raise SystemExit(1)
    columns = sorted(ebr_sites)
    if len(banks) > len(columns):
        print(f"slot_band: ERROR: {len(banks)} banks for {len(columns)} EBR sites", flush=True)
        raise SystemExit(1)
    bank_column = []
    for index, (_, name) in enumerate(banks):
        position = round(index * (len(columns) - 1) / max(1, len(banks) - 1))
        x = columns[position]
        cells[name].setAttr("BEL", ebr_sites[x])
        bank_column.append(x)

    # write stages of the row: antenna a, stage s writes bank s of antenna a; the row's banks are numbered from
    # its first antenna on, as the groups are
    stages = collections.defaultdict(list)
    for name, cell in cells.items():
        match = re.match(r"uplink\.buffer\.write_port\[(\d+)\]\.stage\[(\d+)\]\.", name)
        if match and cell.type == "TRELLIS_FF" and region(cell) == REGION:
            stages[(int(match.group(1)), int(match.group(2)))].append(name)
    antennas = sorted({antenna for antenna, _ in stages})
    per_antenna = len(banks) // max(1, len(antennas))
    if not stages or per_antenna * len(antennas) != len(banks):
        print(f"slot_band: ERROR: {len(stages)} write stages in the band for {len(banks)} banks", flush=True)
        raise SystemExit(1)


    def bank_of(antenna, stage):
        return antennas.index(antenna) * per_antenna + stage


    # control sets: the flip-flops of one clock, LSR net and mode. A set that does not fill a tile stays with
    # the placer (a row's first reset copy)
    sets = collections.defaultdict(list)
    for key, names in stages.items():
        for name in names:
            cell = cells[name]
            control = (net_name(cell, "CLK"), net_name(cell, "LSR"), str(cell.params["SRMODE"]) if "SRMODE" in cell.params else "",
                       net_name(cell, "CE"))
            sets[control].append((bank_of(*key), name))
    groups = []
    for control, members in sets.items():
        if len(members) < 8:
            continue
        members.sort(key=lambda item: (item[0], item[1]))
        first_bank = min(bank for bank, _ in members)
        last_bank = max(bank for bank, _ in members)
        centre = (bank_column[first_bank] + bank_column[last_bank]) / 2
        groups.append((centre, members))
    groups.sort(key=lambda group: group[0])

    # each set takes whole tiles, two rows high, centred on its banks, pushed right past the set before it and
    # back left from the end of the band if the row is full
    widths = [-(-len(members) // (8 * len(STAGE_ROWS))) for _, members in groups]
    starts = []
    cursor = FIRST_COLUMN
    for (centre, _), width in zip(groups, widths):
        start = max(cursor, round(centre - width / 2))
        starts.append(start)
        cursor = start + width
    overflow = cursor - (LAST_COLUMN + 1)
    if overflow > 0:
        limit = LAST_COLUMN + 1
        for index in reversed(range(len(groups))):
            starts[index] = min(starts[index], limit - widths[index])
            limit = starts[index]
        if starts[0] < FIRST_COLUMN:
            print(f"slot_band: ERROR: the write stages need {sum(widths)} columns of rows {STAGE_ROWS}", flush=True)
            raise SystemExit(1)

    placed = 0
    for (centre, members), start, width in zip(groups, starts, widths):
        sites = [bel for x in range(start, start + width) for y in STAGE_ROWS for _, bel in ff_sites[(x, y)]]
        if len(sites) < len(members):
            print(f"slot_band: ERROR: {len(members)} flip-flops for {len(sites)} sites at column {start}", flush=True)
            raise SystemExit(1)
        for (_, name), bel in zip(members, sites):
            cells[name].setAttr("BEL", bel)
            placed += 1
    left = sum(len(members) for members in sets.values()) - placed
    print(f"slot_band: {len(banks)} banks on EBR sites of row {BAND_ROW}, {placed} write stage flip-flops in "
          f"{len(groups)} control sets on columns {starts[0]} to {starts[-1] + widths[-1] - 1} of rows "
          f"{STAGE_ROWS[0]} and {STAGE_ROWS[1]}, {left} left to the placer", flush=True)


for row in ROWS:
    place_row(*row)


# The sine table of each RX chain's oscillator lies in EBR row 70, below the slot band, and its mixer most
# often above it, where the placer also put the table's first output register, so that the slow EBR output
# crossed the band (1.25 ns of slack on A seed 4 at bb8a5d2). The table's EBRs are fixed on the pair of EBR
# sites of the chain's stripe nearest the middle of its columns above the band, and the register that they
# drive on whole logic tiles of row 69 beside them, so that the band is crossed from that register. Each TX
# chain's prefetch FIFO and its read register are fixed the same way in the TX stripe, because the read
# register was placed beside the TX gate above the band (1.11 ns of slack on A seed 4 at 09394de), and then
# its sine table, on the free sites nearest the middle, because with the FIFO fixed the placer put the table's
# first register of B's chain 0 above the band (1.73 ns of slack on B seed 4 at 0d71cf9).
TABLE_ROW, TABLE_REGISTER_ROW = 70, 69

antennas = len({name[:name.index("]")] for name in cells if name.startswith("chain[")})
regions_in_force = plan.regions(antennas, os.environ.get("CHAIN_STRIPES", "1") == "1",
                                os.environ.get("SUBREGIONS", "1") == "1")
band_top = regions_in_force["slots"][0][1]
used_tiles = set()
used_ebr_columns = set()


def memories_of(pattern, what):
    found = collections.defaultdict(list)
    for name, cell in cells.items():
        match = re.match(pattern, name)
        if match and cell.type == "DP16KD":
            found[int(match.group(1))].append(name)
    if not found:
        print(f"slot_band: ERROR: no {what} EBR found", flush=True)
        raise SystemExit(1)
    return {antenna: sorted(names) for antenna, names in found.items()}


def place_memory(antenna, names, what):
    """Fixed sites for the EBRs and the register on their outputs. Returns the stripe and tiles of the register,
    or None when the chains have no stripes."""
    stripe = region(cells[names[0]])
    if stripe == "dsp":
        print(f"slot_band: chain {antenna} {what} left to the placer, because the chains have no stripes",
              flush=True)
        return None
    rectangles = regions_in_force.get(stripe)
    if not rectangles or any(region(cells[other]) != stripe for other in names):
        print(f"slot_band: ERROR: the {what} of chain {antenna} has no single stripe", flush=True)
        raise SystemExit(1)

    # flip-flops on the EBR outputs, in the order of the EBRs and their ports
    registers = []
    for memory in names:
        for port in sorted(cells[memory].ports, key=lambda item: str(item.first)):
            net = port.second.net
            if net is None or net.driver.cell is None or net.driver.cell.name != memory:
                continue
            for user in net.users:
                if user.cell is not None and user.cell.type == "TRELLIS_FF":
                    registers.append(user.cell.name)
    controls = {(net_name(cells[flop], "CLK"), net_name(cells[flop], "LSR"), net_name(cells[flop], "CE"))
                for flop in registers}
    if not registers or len(controls) != 1:
        print(f"slot_band: ERROR: the {what} of chain {antenna} drives {len(registers)} flip-flops in "
              f"{len(controls)} control sets, not one register", flush=True)
        raise SystemExit(1)

    below = [r for r in rectangles if r[1] <= TABLE_ROW <= r[3]]
    above = [r for r in rectangles if r[3] < band_top] or below
    centre = sum(r[0] + r[2] for r in above) / (2 * len(above))
    columns = sorted(x for x in all_ebr_sites[TABLE_ROW] if any(r[0] <= x <= r[2] for r in below)
                     and x not in used_ebr_columns)
    if len(columns) < len(names):
        print(f"slot_band: ERROR: {len(columns)} EBR sites in row {TABLE_ROW} of {stripe}", flush=True)
        raise SystemExit(1)
    first = min(range(len(columns) - len(names) + 1),
                key=lambda index: abs(sum(columns[index:index + len(names)]) / len(names) - centre))
    chosen = columns[first:first + len(names)]
    for memory, x in zip(names, chosen):
        cells[memory].setAttr("BEL", all_ebr_sites[TABLE_ROW][x])
    used_ebr_columns.update(chosen)

    # the register's tiles start at the first EBR, or as near to it as tiles are free
    tiles = -(-len(registers) // 8)
    first_column, last_column = min(r[0] for r in below), max(r[2] for r in below)
    preferred = min(max(chosen[0], first_column), last_column - tiles + 1)
    starts = sorted(range(first_column, last_column - tiles + 2), key=lambda x: (abs(x - preferred), x))
    start = next((x for x in starts if not any((column, TABLE_REGISTER_ROW) in used_tiles
                                               for column in range(x, x + tiles))), preferred)
    sites = [bel for x in range(start, start + tiles) for _, bel in all_ff_sites[(x, TABLE_REGISTER_ROW)]]
    if len(sites) < len(registers) or any((x, TABLE_REGISTER_ROW) in used_tiles for x in range(start, start + tiles)):
        print(f"slot_band: ERROR: no free {tiles} tiles for {len(registers)} flip-flops at column {start} of row "
              f"{TABLE_REGISTER_ROW} in {stripe}", flush=True)
        raise SystemExit(1)
    for flop, bel in zip(registers, sites):
        cells[flop].setAttr("BEL", bel)
    used_tiles.update((x, TABLE_REGISTER_ROW) for x in range(start, start + tiles))
    print(f"slot_band: chain {antenna} {what} on EBR columns {', '.join(map(str, chosen))} of row "
          f"{TABLE_ROW}, its {len(registers)} output flip-flops on columns {start} to {start + tiles - 1} of "
          f"row {TABLE_REGISTER_ROW}", flush=True)
    return stripe, start, tiles


# sine tables and prefetch FIFOs
table_tiles = {}
for antenna, names in sorted(memories_of(r"chain\[(\d+)\]\.rx\.oscillator\.sine_table\.", "RX sine table").items()):
    table_tiles[antenna] = place_memory(antenna, names, "sine table")
for antenna, names in sorted(memories_of(r"chain\[(\d+)\]\.prefetch\.memory\.", "prefetch FIFO").items()):
    place_memory(antenna, names, "prefetch FIFO")
for antenna, names in sorted(memories_of(r"chain\[(\d+)\]\.tx\.oscillator\.sine_table\.", "TX sine table").items()):
    place_memory(antenna, names, "TX sine table")


# The RX strobe copy drives the sample register beside the converter strip and the oscillator beside the sine
# table. Left to the placer it sat above the band, and its inverter's path into the oscillator crossed the
# band (1.37 ns of slack on A seed 4 of release 1.4). The copy's flip-flop is fixed in a tile of row 69 next
# to the sine table's register, so that the band is crossed on the strobe's way in, from register to register.
# Its inverter is left to the placer. It drives a flip-flop's data input (valid_line), and nextpnr 0.11
# aborted with an internal error in a small test design when such a logic cell was given a site.
for antenna, placed in sorted(table_tiles.items()):
    flop = f"chain[{antenna}].rx_strobe_held_TRELLIS_FF_Q"
    if flop not in cells or cells[flop].type != "TRELLIS_FF":
        print(f"slot_band: ERROR: no RX strobe copy {flop} in chain {antenna}", flush=True)
        raise SystemExit(1)
    if placed is None:
        print(f"slot_band: chain {antenna} RX strobe copy left to the placer, because the chains have no stripes",
              flush=True)
        continue

    stripe, start, tiles = placed
    below = [r for r in regions_in_force[stripe] if r[1] <= TABLE_REGISTER_ROW <= r[3]]
    candidates = [start + tiles, start - 1, start + tiles + 1, start - 2]
    free = [x for x in candidates if any(r[0] <= x <= r[2] for r in below)
            and (x, TABLE_REGISTER_ROW) not in used_tiles and all_ff_sites[(x, TABLE_REGISTER_ROW)]]
    if not free:
        print(f"slot_band: ERROR: no free tile of row {TABLE_REGISTER_ROW} beside the sine table register of "
              f"chain {antenna}", flush=True)
        raise SystemExit(1)
    x = free[0]
    cells[flop].setAttr("BEL", all_ff_sites[(x, TABLE_REGISTER_ROW)][0][1])
    used_tiles.add((x, TABLE_REGISTER_ROW))
    print(f"slot_band: chain {antenna} RX strobe copy at column {x} of row {TABLE_REGISTER_ROW}", flush=True)


# The IQ loop of each chain runs from the gain stage in its TX stripe to the loop buffer in its RX stripe,
# about 55 columns apart, and its middle stage lies in the slot band, which every stripe touches. The stage
# takes whole logic tiles of rows 44 and 45, centred on the column half way between the two stripes, each
# control set from the first flip-flop of a slice, because a slice has one clock enable.
LOOP_ROWS = (44, 45)


def place_loop_middles():
    antennas = len({name[:name.index("]")] for name in cells if name.startswith("chain[")})
    regions_in_force = plan.regions(antennas, os.environ.get("CHAIN_STRIPES", "1") == "1",
                                    os.environ.get("SUBREGIONS", "1") == "1")
    stages = collections.defaultdict(list)
    for name, cell in cells.items():
        match = re.match(plan.LOOP_MIDDLE, name)
        if match and cell.type == "TRELLIS_FF":
            stages[int(match.group(1))].append(name)
    if len(stages) != antennas:
        print(f"slot_band: ERROR: loop middle stages found for {len(stages)} of {antennas} chains", flush=True)
        raise SystemExit(1)

    band = regions_in_force["slots"]
    first_column = min(r[0] for r in band)
    last_column = max(r[2] for r in band)
    taken = set()
    for antenna, names in sorted(stages.items()):
        if any(region(cells[name]) != "slots" for name in names):
            print(f"slot_band: ERROR: the loop middle stage of chain {antenna} is not in the slot band", flush=True)
            raise SystemExit(1)
        stripes = [regions_in_force.get(f"chain{antenna}_{side}") for side in ("rx", "tx")]
        if not all(stripes):
            print(f"slot_band: chain {antenna} loop middle stage left to the placer, because the chains have no "
                  f"stripes", flush=True)
            continue
        centres = [(min(r[0] for r in rectangles) + max(r[2] for r in rectangles)) / 2 for rectangles in stripes]
        middle = sum(centres) / 2

        sets = collections.defaultdict(list)
        for name in sorted(names):
            cell = cells[name]
            sets[(net_name(cell, "CLK"), net_name(cell, "LSR"), net_name(cell, "CE"))].append(name)
        slices = sum(-(-len(members) // 2) for members in sets.values())
        width = -(-slices // (4 * len(LOOP_ROWS)))
        start = min(max(first_column, round(middle - width / 2)), last_column - width + 1)
        columns = set(range(start, start + width))
        if columns & taken:
            print(f"slot_band: ERROR: the loop middle stage of chain {antenna} overlaps another on columns "
                  f"{start} to {start + width - 1}", flush=True)
            raise SystemExit(1)
        taken |= columns

        sites = [bel for x in range(start, start + width) for y in LOOP_ROWS for _, bel in all_ff_sites[(x, y)]]
        index = 0
        for control, members in sorted(sets.items(), key=lambda item: -len(item[1])):
            index += index % 2
            for name in members:
                cells[name].setAttr("BEL", sites[index])
                index += 1
        print(f"slot_band: chain {antenna} loop middle stage, {len(names)} flip-flops in {len(sets)} control sets, "
              f"on columns {start} to {start + width - 1} of rows {LOOP_ROWS[0]} and {LOOP_ROWS[1]}", flush=True)


place_loop_middles()
