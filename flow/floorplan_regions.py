"""Shell and DSP regions of the die, in nextpnr grid coordinates (x = column, y = row)."""

# rectangles are (x0, y0, x1, y1), inclusive
REGIONS = {
    "top": [(10, 2, 124, 9), (10, 11, 30, 22), (87, 11, 122, 22)],
    "left": [(2, 2, 9, 22), (2, 23, 3, 45)],
    "right": [(117, 70, 124, 92), (123, 47, 124, 69)],
    "dsp": [(4, 23, 122, 69), (31, 10, 86, 22)],
    "bottom": [(2, 70, 116, 94), (2, 46, 3, 69)],
}

# the plan before review: slot buffers in the top band (finding R6)
REGIONS_BEFORE_REVIEW = {
    "top": [(2, 2, 124, 22)],
    "left": [(2, 23, 3, 45)],
    "right": [(123, 47, 124, 92)],
    "dsp": [(4, 23, 122, 69)],
    "bottom": [(2, 70, 122, 94), (2, 46, 3, 69)],
}

# cell name prefixes of the flattened netlist, first match wins
UNITS = [
    ("adc.", "left"),
    ("dac.", "right"),
    ("chain[", "dsp"),
    ("uplink.port[0].mac_end", "top"),
    ("uplink.port[1].mac_end", "top"),
    ("uplink.port[0].pipe", None),
    ("uplink.port[1].pipe", None),
    ("uplink.", "bottom"),
    ("downlink.", "bottom"),
    ("memory.", "bottom"),
    ("port0.", "top"),
    ("port1.", "top"),
    ("timer.", "top"),
    ("registers.", "top"),
    ("management.", "top"),
]

# unit estimates (LUTs, EBRs, multipliers) per region for each variant, with the later gain change as a tenth
ESTIMATES = {
    "A": {"left": (1700, 0, 0), "right": (800, 0, 0), "dsp": (32800, 24, 100), "bottom": (10300, 86, 0),
          "top": (7000, 12, 0)},
    "B": {"left": (1700, 0, 0), "right": (800, 0, 0), "dsp": (27200, 20, 92), "bottom": (10300, 86, 0),
          "top": (7000, 12, 0)},
}
ESTIMATES_BEFORE_REVIEW = {
    "A": {"left": (2500, 0, 0), "right": (0, 0, 0), "dsp": (32800, 24, 100), "bottom": (1800, 6, 0),
          "top": (15500, 72, 0)},
    "B": {"left": (2500, 0, 0), "right": (0, 0, 0), "dsp": (27200, 20, 92), "bottom": (1800, 6, 0),
          "top": (15500, 72, 0)},
}

# the dsp region carries the later change (a tenth) and 15% spare; shell regions carry 15% spare
GROWTH = {"dsp": 1.10 * 1.15}
SPARE = 1.15


# inside the dsp region each chain gets a stripe of its own, rx and tx side by side, so that a chain's
# logic and its local reset and strobe nets stay within about 15 columns
DSP_STRIPES = (4, 23, 122, 69)


def chain_stripes(antennas):
    x0, y0, x1, y1 = DSP_STRIPES
    count = 2 * antennas
    width = (x1 - x0 + 1) // count
    stripes = {}
    for index in range(count):
        left = x0 + index * width
        right = x1 if index == count - 1 else left + width - 1
        side = "rx" if index % 2 == 0 else "tx"
        stripes[f"chain{index // 2}_{side}"] = [(left, y0, right, y1)]
    return stripes


def chain_region(cell_name):
    """Stripe of a chain cell, or None for cells outside the chains."""
    if not cell_name.startswith("chain["):
        return None
    antenna = cell_name[len("chain["):cell_name.index("]")]
    rest = cell_name[cell_name.index("]") + 2:]
    side = "rx" if rest.startswith("rx") else "tx"
    return f"chain{antenna}_{side}"


def contains(region, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for (x0, y0, x1, y1) in region)


def unit_region(cell_name):
    for prefix, region in UNITS:
        if cell_name.startswith(prefix):
            return region
    return None
