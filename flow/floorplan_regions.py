import collections
import re

# rectangles are (x0, y0, x1, y1) in nextpnr's grid (x column, y row), inclusive

# shell regions, the same in both variants. The slot buffer holds every EBR site of rows 22 (top) and
# 46 (slots), half of the antennas' banks in each, so that neither row is more than 65% full.
SHELL = {
    "top": [(17, 2, 124, 23), (8, 20, 16, 23), (2, 22, 7, 22)],
    "slots": [(2, 44, 120, 48)],
    "control": [(96, 24, 124, 43)],
    "timer": [(57, 24, 74, 43)],
    "left": [(2, 2, 16, 19), (2, 20, 7, 21), (2, 23, 7, 43)],
    "right": [(121, 44, 124, 93)],
    "bottom": [(8, 82, 120, 93), (2, 49, 7, 93)],
}

# the chains take what the shell leaves, on both sides of the slot band
DSP = [(8, 49, 120, 81), (8, 24, 56, 43), (75, 24, 95, 43)]

REGIONS = dict(SHELL, dsp=DSP)

# sub-regions of the bottom band, the same in both variants. The ring, with the claim and commit logic,
# the reader and the look-ahead table talk to each other in one cycle, so they share 40 columns of the
# band, below the timer and the TX stripes. The frame receivers take the columns between them and the SRAM
# controller, which keeps the lower part of the left strip beside its data pins and the corner of the band,
# and the receivers' region links to the controller take the columns between the two. Every other cell of
# the bottom region stays in the bottom region as a whole. It went to a sub-region of four pieces left
# over between these, whose bounding box is the whole band, and there the legaliser spent 136,000 calls
# of part of one heap iteration of A seed 1 searching for sites (runs/slot-band-legaliser.md). The annealer
# can swap a sub-region's cell into a site of the bottom region outside it, because it checks the region
# of the cell that it moves but not of the one it displaces; flow/region_repair.py puts such cells back
# before routing.
SUBREGIONS = {
    "engine": ("bottom", [(54, 82, 93, 93)]),
    "receive": ("bottom", [(28, 82, 49, 93)]),
    "memory": ("bottom", [(2, 60, 7, 93), (8, 82, 15, 93)]),
    "links": ("bottom", [(16, 82, 27, 93)]),
}

# first match wins, and a bottom cell that matches none stays in the bottom region; so does the SRAM address
# register (None), which drives pins along the whole bottom edge.
SUBREGION_UNITS = [
    ("downlink.ring.", "engine"),
    ("downlink.engine_reset", "engine"),
    ("downlink.reader.", "engine"),
    ("downlink.table_memory.", "engine"),
    ("table_entry", "engine"),
    ("downlink.port[", "receive"),
    ("downlink.write_path[", "links"),
    ("memory.command_address", None),
    ("memory.", "memory"),
]
SUBREGION_DEFAULT = {}

# cell name prefixes of the flattened netlist, first match wins
UNITS = [
    ("adc.", "left"),
    ("adc_reset_copy.", "left"),
    ("dac.", "right"),
    ("dac_conv_reset_copy.", "right"),
    ("chain[", "dsp"),
    ("uplink.", "top"),
    ("uplink_configuration.", "top"),
    ("uplink_conv_reset_copy.", "top"),
    ("uplink_sys_reset_copy.", "top"),
    ("uplink_event_", "top"),
    ("port0.", "top"),
    ("port1.", "top"),
    ("port0_reset_copy.", "top"),
    ("port1_reset_copy.", "top"),
    ("downlink.", "bottom"),
    ("downlink_configuration.", "bottom"),
    ("downlink_prefetch_output.", "bottom"),
    ("downlink_prefetch_level.", "bottom"),
    ("downlink_prefetch_reset", "bottom"),
    ("downlink_conv_reset_copy.", "bottom"),
    ("table_port.", "bottom"),
    # the look-ahead entry register is sampled by the timer long after its address is set; it stays beside
    # the table, because in the timer region it filled 134 of the flip-flop sites that the legaliser
    # needed there (runs/slot-band-legaliser.md)
    ("table_entry", "bottom"),
    ("downlink_sys_reset_copy.", "bottom"),
    ("downlink_event_", "bottom"),
    ("memory.", "bottom"),
    ("memory_reset_copy.", "bottom"),
    ("timer.", "timer"),
    ("timer_reset_copy.", "timer"),
    # the timer's strobe copy is also the first stage of the dac copy, and its inverter takes the name of
    # the timer's strobe in synthesis
    ("timer_strobe_copy.", "timer"),
    ("timer_strobe_LUT4_Z", "timer"),
    ("dac_strobe_copy.", "right"),
    ("registers.", "control"),
    ("management.", "control"),
    ("conv_running_sync.", "control"),
    ("dac_started_sync.", "control"),
    # the sequencers run on ctl beside the oscillator and reset pins. The conv and sys reset
    # synchronizers sit in the middle of the die, where their copies in every region are nearest, and
    # the dac one beside the dac gearing that it resets.
    ("clocks.conv_reset_sync.", "timer"),
    ("clocks.sys_reset_sync.", "timer"),
    ("clocks.dac_reset_sync.", "right"),
    ("clocks.", "control"),
]

# clock crossings of qru_top: (source domain, destination domain). The ctl side of each sits with the
# register file, the conv side with the timer, and a sys side beside the cells it serves. A conv or sys
# side takes its reset from a copy named after the crossing and the domain (conv_status_conv_reset_copy),
# which goes with that side.
CROSSINGS = {
    "conv_configuration.": ("ctl", "conv"),
    "sys_configuration.": ("ctl", "sys"),
    "conv_status.": ("conv", "ctl"),
    "sys_status.": ("sys", "ctl"),
    "conv_counters.": ("conv", "sys"),
    "slot_event_crossing.": ("conv", "sys"),
    "power_status.": ("sys", "ctl"),
}
SOURCE_SIDE = {"held", "request", "source_valid", "source_ready", "acknowledge_sync", "source_peer",
               "source_local_reset"}
DOMAIN_REGION = {"ctl": "control", "conv": "timer"}

# unit estimates (LUTs, EBRs, multipliers) per region; the packet engine is split evenly between the
# packetizer and crossbar (top) and the reassembly (bottom), and the slot buffers evenly between rows
ESTIMATES = {
    "A": {"top": (8250, 48, 0), "slots": (1250, 30, 0), "control": (1500, 2, 0), "timer": (1500, 2, 0),
          "left": (1700, 0, 0), "right": (800, 0, 0), "bottom": (4800, 16, 0), "dsp": (32800, 24, 100)},
    "B": {"top": (8250, 48, 0), "slots": (1250, 30, 0), "control": (1500, 2, 0), "timer": (1500, 2, 0),
          "left": (1700, 0, 0), "right": (800, 0, 0), "bottom": (4800, 16, 0), "dsp": (27200, 20, 92)},
}

# the later gain change (a tenth) lands in the chains, the timer's tables and the register file; every
# region keeps 15% spare, and no region fills more than 65% of the EBR sites it has
SPARE = 1.15
GROWTH = {"dsp": 1.10, "control": 1.10, "timer": 1.10}
EBR_ROW_SHARE = 0.65

# a region's flip-flops, packed by control set, need at most this share of its logic tiles; the heap
# legaliser churned above it (the derivation is in the Floorplan chapter, Budget)
TILE_HEADROOM = 0.60

# the plan before review: slot buffers, packet engine and timer in the top band (finding R6)
REGIONS_BEFORE_REVIEW = {
    "top": [(2, 2, 124, 22)],
    "left": [(2, 23, 3, 45)],
    "right": [(123, 47, 124, 92)],
    "dsp": [(4, 23, 122, 69)],
    "bottom": [(2, 70, 122, 94), (2, 46, 3, 69)],
}
UNITS_BEFORE_REVIEW = [("adc.", "left"), ("dac.", "right"), ("chain[", "dsp"), ("memory.", "bottom"),
                       ("uplink.", "top"), ("downlink.", "top"), ("port0.", "top"), ("port1.", "top"),
                       ("timer.", "top"), ("registers.", "top"), ("management.", "top")]
ESTIMATES_BEFORE_REVIEW = {
    "A": {"left": (2500, 0, 0), "right": (0, 0, 0), "dsp": (32800, 24, 100), "bottom": (1800, 6, 0),
          "top": (15500, 72, 0)},
    "B": {"left": (2500, 0, 0), "right": (0, 0, 0), "dsp": (27200, 20, 92), "bottom": (1800, 6, 0),
          "top": (15500, 72, 0)},
}

# logic tiles hold 8 LUTs and 8 flip-flops; these rows hold multipliers or EBRs instead
FIRST_ROW, LAST_ROW = 2, 93
HARD_ROWS = (10, 22, 34, 46, 58, 70, 82)
MULTIPLIER_ROWS = (10, 34, 58)
MULTIPLIER_COLUMNS = (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54, 58,
                      59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106, 109,
                      110, 114, 115, 118, 119)
SLOT_BANKS = 60
LOOP_MIDDLE = r"chain\[(\d+)\]\.loop_buffer\.middle\."
SLOT_GROUP_BANKS = 4
LOGIC = ("LUT4", "CCU2C", "TRELLIS_COMB")

# inside the dsp region every chain side gets a stripe of whole columns, the rx sides on the left
# beside the converter strip, the tx sides on the right towards the DACs. Seven tenths of the cut follow
# the logic tiles and three tenths the multipliers, because the columns near the middle of the die have
# none. Both sides get the same share of logic tiles: an ECP5 tile takes flip-flops of one clock and LSR
# net only, and packed by control set a tx side needs about as many tiles as an rx side (352 and 365 in
# A at d56af60). The 4:3 share that an rx side's larger flip-flop count gave left the tx stripes with 85
# to 93% of their tiles holding flip-flops, where the legaliser spent most of A's placement time
# (runs/router-a1.md).
STRIPE_WEIGHT = {"rx": 10, "tx": 9}
STRIPE_LOGIC_SHARE = 0.7
MIN_PIECE = 3


def contains(rectangles, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for (x0, y0, x1, y1) in rectangles)


def logic_rows(rectangles, x):
    return sum(1 for y in range(FIRST_ROW, LAST_ROW + 1) if y not in HARD_ROWS and contains(rectangles, x, y))


def multipliers(rectangles, x):
    if x not in MULTIPLIER_COLUMNS:
        return 0
    return sum(1 for y in MULTIPLIER_ROWS if contains(rectangles, x, y))


def clip(rectangles, left, right):
    return [(max(x0, left), y0, min(x1, right), y1) for (x0, y0, x1, y1) in rectangles
            if x0 <= right and x1 >= left]


def chain_stripes(antennas, dsp=DSP):
    sides = [(antenna, side) for side in ("rx", "tx") for antenna in range(antennas)]
    first, last = min(r[0] for r in dsp), max(r[2] for r in dsp)
    columns = range(first, last + 1)
    logic = sum(logic_rows(dsp, x) for x in columns)
    multiplier_sites = sum(multipliers(dsp, x) for x in columns)
    filled = {}
    running = 0
    for x in columns:
        running += (STRIPE_LOGIC_SHARE * logic_rows(dsp, x) / logic
                    + (1 - STRIPE_LOGIC_SHARE) * multipliers(dsp, x) / multiplier_sites)
        filled[x] = running
    weights = [STRIPE_WEIGHT[side] for _, side in sides]
    stripes = {}
    left = first
    for index, (antenna, side) in enumerate(sides):
        target = (STRIPE_LOGIC_SHARE * sum(weights[:index + 1]) / sum(weights)
                  + (1 - STRIPE_LOGIC_SHARE) * (index + 1) / len(sides))
        right = last
        if index < len(sides) - 1:
            right = min(range(left, last), key=lambda x: abs(filled[x] - target))
        stripes[f"chain{antenna}_{side}"] = clip(dsp, left, right)
        left = right + 1

    # a piece of a stripe narrower than MIN_PIECE columns goes to the neighbour that shares its rectangle,
    # because a sliver beside the timer region only stretches the stripe's bounding box
    names = list(stripes)
    for index, name in enumerate(names):
        for piece in list(stripes[name]):
            if piece[2] - piece[0] + 1 >= MIN_PIECE:
                continue
            for other in names[index - 1:index] + names[index + 1:index + 2]:
                joined = [p for p in stripes[other]
                          if p[1] == piece[1] and p[3] == piece[3] and (p[2] + 1 == piece[0] or piece[2] + 1 == p[0])]
                if joined:
                    stripes[name].remove(piece)
                    p = joined[0]
                    stripes[other][stripes[other].index(p)] = (min(p[0], piece[0]), p[1], max(p[2], piece[2]), p[3])
                    break
    return stripes


def regions(antennas, stripes=True, subregions=False):
    result = dict(REGIONS)
    if stripes and antennas:
        result.update(chain_stripes(antennas))
    if subregions:
        result.update({name: rectangles for name, (_, rectangles) in SUBREGIONS.items()})
    return result


def subregion(cell_name, region):
    for prefix, name in SUBREGION_UNITS:
        if cell_name.startswith(prefix) and (name is None or SUBREGIONS[name][0] == region):
            return name
    return SUBREGION_DEFAULT.get(region)


def chain_region(cell_name, regions):
    if not cell_name.startswith("chain["):
        return None
    antenna = cell_name[len("chain["):cell_name.index("]")]
    rest = cell_name[cell_name.index("]") + 2:]
    # the loop buffer and its read side serve the rx gate
    side = "rx" if rest.startswith(("rx", "loop_buffer.")) else "tx"
    stripe = f"chain{antenna}_{side}"
    return stripe if stripe in regions else None


def token(rest):
    if rest.startswith("transfer."):
        rest = rest[len("transfer."):]
    return re.split(r"\.|_TRELLIS|_LUT4|_CCU2C|\$", rest)[0]


def slot_row(antenna, antennas):
    return "top" if antenna < max(1, antennas // 2) else "slots"


def group_row(group, antennas):
    upper_banks = max(1, antennas // 2) * (SLOT_BANKS // antennas)
    return "top" if group < -(-upper_banks // SLOT_GROUP_BANKS) else "slots"


def unit_rule(cell_name, antennas, units=UNITS):
    """Region and rule of a cell by its name: (region, "unit"), or (None, "loads"), (None, "drivers") for
    cells that go beside the cells they feed or are fed by, or (None, "free")."""
    # a register named after a reset copy's input belongs to the reset's source, not to the copy
    if "reset_in" in cell_name:
        return None, "loads"
    if units is UNITS:
        side = crossing_side(cell_name)
        if side:
            prefix, source_side = side
            source, destination = CROSSINGS[prefix]
            domain = source if source_side else destination
            if domain in DOMAIN_REGION:
                return DOMAIN_REGION[domain], "unit"
            return None, "drivers" if source_side else "loads"
        # the slot buffer banks of the first half of the antennas use EBR row 22, the others row 46. A
        # write port's stages and reset copies go with its antenna's banks. The groups of 4 banks are
        # numbered along row 22 and then along row 46, and a group's banks, request stage, bank selects,
        # reset copy and link of the read chain all go to its row.
        match = re.match(r"uplink\.buffer\.group\[(\d+)\]\.", cell_name)
        if match:
            return group_row(int(match.group(1)), antennas), "unit"
        match = re.match(r"uplink\.buffer\.write_port\[(\d+)\]\.", cell_name)
        if match:
            return slot_row(int(match.group(1)), antennas), "unit"
        # the middle stage of each IQ loop lies in the slot band, which every loop crosses half way between
        # its tx and rx stripes (flow/slot_band.py gives it fixed sites)
        if re.match(LOOP_MIDDLE, cell_name):
            return "slots", "unit"
    for prefix, region in units:
        if cell_name.startswith(prefix):
            return region, "unit"
    return None, "loads"


def stale_rules(cell_names, units=UNITS):
    """Name rules that match no cell: unit prefixes, crossings and sub-region prefixes."""
    prefixes = [prefix for prefix, _ in units]
    if units is UNITS:
        prefixes += list(CROSSINGS) + [prefix for prefix, _ in SUBREGION_UNITS]
    return [prefix for prefix in prefixes if not any(name.startswith(prefix) for name in cell_names)]


def crossing_side(cell_name):
    for prefix, domains in CROSSINGS.items():
        if cell_name.startswith(prefix):
            return prefix, token(cell_name[len(prefix):]) in SOURCE_SIDE
        for index, domain in enumerate(domains):
            if cell_name.startswith(f"{prefix[:-1]}_{domain}_reset_copy."):
                return prefix, index == 0
    return None


def assign(cells, antennas, units=UNITS, stripes=None, subregions=False):
    """Give every cell a region and the rule that chose it.

    cells maps a name to (type, loads, drivers, outputs): the names of the cells that its outputs drive
    and that drive its inputs, clocks and constants left out, and the names of its output nets. With
    subregions, a cell placed by its unit in the parent of a sub-region of that unit gets the sub-region
    and the rule "subregion", and a cell that follows others into that region gets its default sub-region.
    """
    stripes = stripes or {}
    result = {}
    for name in cells:
        region, rule = unit_rule(name, antennas, units)
        if region == "dsp":
            region = chain_region(name, stripes) or region
        result[name] = (region, rule)

    # a flip-flop whose every connection lies in other regions serves them, not its unit, and so does a
    # logic cell whose every load does, because Yosys often names one after a register two stages on
    for name, (kind, loads, drivers, _) in cells.items():
        region, rule = result[name]
        if rule != "unit" or kind not in LOGIC + ("TRELLIS_FF",):
            continue
        # a loop's middle stage has nothing but other regions around it by design
        if re.match(LOOP_MIDDLE, name):
            continue
        around = [result[other] for other in (loads if kind in LOGIC else loads + drivers)]
        if around and all(rule == "unit" and other != region for other, rule in around):
            result[name] = (None, "loads")

    # one side of a crossing stays together
    groups = collections.defaultdict(list)
    for name in cells:
        side = crossing_side(name)
        if side and result[name][0] is None:
            groups[side].append(name)

    def neighbours(name, rule, fallback):
        kind, loads, drivers, _ = cells[name]
        first, second = (drivers, loads) if rule == "drivers" else (loads, drivers)
        return (first, second) if fallback else (first,)

    # the others follow the cells they feed (or are fed by), first where those have a region of their
    # own, then by the other direction for what is left
    for fallback in (False, True):
        for _ in range(16):
            changed = False
            for name in cells:
                region, rule = result[name]
                if region is not None or rule not in ("loads", "drivers"):
                    continue
                side = crossing_side(name)
                members = groups.get(side, [name]) if side else [name]
                for direction in range(2 if fallback else 1):
                    votes = collections.Counter()
                    anchored = collections.Counter()
                    for member in members:
                        around = neighbours(member, rule, fallback)
                        if direction < len(around):
                            for other in around[direction]:
                                region_of_other, rule_of_other = result[other]
                                if region_of_other and not (side and other.startswith(side[0])):
                                    votes[region_of_other] += 1
                                    if rule_of_other == "unit":
                                        anchored[region_of_other] += 1
                    # cells placed by their own unit outvote cells that follow others
                    votes = anchored or votes
                    if votes:
                        for member in members:
                            result[member] = (votes.most_common(1)[0][0], rule)
                        changed = True
                        break
            if not changed:
                break
    if subregions and units is UNITS:
        for name, (region, rule) in result.items():
            if rule == "unit":
                inner = subregion(name, region)
                if inner:
                    result[name] = (inner, "subregion")
            elif region in SUBREGION_DEFAULT:
                result[name] = (SUBREGION_DEFAULT[region], rule)
    return {name: (region, rule if region else "free") for name, (region, rule) in result.items()}
