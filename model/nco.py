"""Quarter-wave table NCO with a 32-bit accumulator."""

import numpy as np

ADDRESS_BITS = 13
TABLE_SIZE = 1 << (ADDRESS_BITS - 2)
TABLE_AMPLITUDE = 32767
ACCUMULATOR_BITS = 32
PHASE_BITS = 16


def nco_table():
    k = np.arange(TABLE_SIZE)
    exact = TABLE_AMPLITUDE * np.sin(2 * np.pi * (k + 0.5) / (4 * TABLE_SIZE))
    fraction = np.abs(exact - np.floor(exact) - 0.5)
    if fraction.min() < 1e-6:
        raise ValueError("quarter-wave table has a rounding tie")
    return np.round(exact).astype(np.int64)


_TABLE = nco_table()


def table_sin(address, table=None):
    """sin of a table address by quarter-wave folding."""
    table = _TABLE if table is None else table
    address = np.asarray(address, dtype=np.int64) & (4 * TABLE_SIZE - 1)
    quadrant = address >> (ADDRESS_BITS - 2)
    index = address & (TABLE_SIZE - 1)
    mirrored = np.where(quadrant & 1, TABLE_SIZE - 1 - index, index)
    value = table[mirrored]
    return np.where(quadrant & 2, -value, value)


def nco_sin_cos(address, table=None):
    address = np.asarray(address, dtype=np.int64)
    return table_sin(address, table), table_sin(address + TABLE_SIZE, table)


def accumulator(count, loads):
    """Accumulator value of every converter sample.

    loads is a list of (sample index, frequency word, phase) in time order.
    The loaded sample takes {phase, 16'h0000}. Each later sample adds the
    word. Before the first load the accumulator is zero with a zero word,
    which is the reset state.
    """
    result = np.zeros(count, dtype=np.int64)
    mask = (1 << ACCUMULATOR_BITS) - 1
    points = [(int(i), int(f) & mask, int(p) & 0xFFFF) for i, f, p in loads if 0 <= i < count]
    for n, (start, frequency, phase) in enumerate(points):
        stop = points[n + 1][0] if n + 1 < len(points) else count
        steps = np.arange(stop - start, dtype=np.int64)
        result[start:stop] = ((phase << 16) + steps * frequency) & mask
    return result


def nco_phases(count, loads):
    """Table addresses of every converter sample."""
    return accumulator(count, loads) >> (ACCUMULATOR_BITS - ADDRESS_BITS)
