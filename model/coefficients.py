"""Integer halfband coefficient sets of both variants."""

COEFFICIENT_BITS = 18
CENTER_TAP = 1 << 16
TAP_SUM = 1 << 17

# occupied band edge in MHz per antenna count
OCCUPIED_EDGE_MHZ = {4: 2.25, 2: 4.68}

CONVERTER_RATE_MHZ = 61.44

# unique coefficients per stage, outermost tap first, stages in receive order
STAGES = {
    4: (
        (-4234, 37002),
        (985, -6995, 38778),
        (247, -1249, 3950, -10735, 40555),
    ),
    2: (
        (1006, -7047, 38809),
        (-107, 560, -1803, 4652, -11327, 40793),
    ),
}


def variant_name(antennas):
    return {4: "A", 2: "B"}[antennas]


def rate_change(antennas):
    return 2 * antennas


def stage_input_rate_mhz(antennas, stage):
    return CONVERTER_RATE_MHZ / (1 << stage)


def output_rate_mhz(antennas):
    return CONVERTER_RATE_MHZ / rate_change(antennas)


def full_taps(unique):
    """Return the whole impulse response h[0..4M-2] of a stage."""
    m = len(unique)
    taps = [0] * (4 * m - 1)
    for j, value in enumerate(unique):
        taps[2 * j] = value
        taps[4 * m - 2 - 2 * j] = value
    taps[2 * m - 1] = CENTER_TAP
    return taps
