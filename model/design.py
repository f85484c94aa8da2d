#!/usr/bin/env python3
"""Equiripple halfband design and 18-bit quantization of the stage sets."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import coefficients  # noqa: E402

# unique coefficients per stage, chosen as the smallest that reach 72 dB
HALF_LENGTHS = {4: (2, 3, 5), 2: (3, 6)}


def remez_halfband(half_length, passband_edge, grid_density=2000, iterations=100):
    """Chebyshev halfband with unit DC gain.

    The halfband H(w) = 1/2 + P(2w) / 2 with P(t) = sum a_i cos((i - 1/2) t).
    P is fitted to 1 on (0, 2 wp] with P(0) = 1 held exactly, so the integer
    set can meet the tap-sum rule without a DC error.
    """
    m = half_length
    theta_edge = 2 * 2 * np.pi * passband_edge
    theta = np.linspace(theta_edge / (grid_density * m), theta_edge, grid_density * m)
    orders = np.arange(2, m + 1) - 0.5

    def basis(t):
        return np.cos(np.outer(t, orders)) - np.cos(t / 2)[:, None]

    target = 1 - np.cos(theta / 2)
    reference = np.linspace(0, len(theta) - 1, m).astype(int)
    for _ in range(iterations):
        t = theta[reference]
        matrix = np.hstack([basis(t), ((-1.0) ** np.arange(m))[:, None]])
        solution = np.linalg.solve(matrix, 1 - np.cos(t / 2))
        b = solution[: m - 1]
        error = basis(theta) @ b - target

        slope = np.diff(error)
        turning = np.nonzero(slope[:-1] * slope[1:] <= 0)[0] + 1
        extrema = np.concatenate([[0], turning, [len(theta) - 1]])
        chosen = []
        for k in extrema:
            if chosen and np.sign(error[k]) == np.sign(error[chosen[-1]]):
                if abs(error[k]) > abs(error[chosen[-1]]):
                    chosen[-1] = k
            else:
                chosen.append(k)
        while len(chosen) > m:
            if abs(error[chosen[0]]) < abs(error[chosen[-1]]):
                chosen.pop(0)
            else:
                chosen.pop()
        if len(chosen) < m or list(chosen) == list(reference):
            break
        reference = np.array(chosen)

    a = np.concatenate([[1 - b.sum()], b])
    return a / 4


def stopband_peak(unique_inner_first, edge, rate, points=4001):
    f = np.linspace(rate / 2 - edge, rate / 2, points)
    w = 2 * np.pi * f / rate
    response = np.full_like(w, float(coefficients.CENTER_TAP))
    for i, value in enumerate(unique_inner_first, start=1):
        response += 2 * value * np.cos((2 * i - 1) * w)
    return np.abs(response).max() / coefficients.TAP_SUM


def quantize(real_inner_first, edge, rate):
    """Round to integers, keep the tap sum exact, then improve by unit steps."""
    scale = coefficients.TAP_SUM
    half_sum = (coefficients.TAP_SUM - coefficients.CENTER_TAP) // 2
    q = np.round(np.asarray(real_inner_first) * scale).astype(np.int64)
    q[0] = half_sum - q[1:].sum()
    best = stopband_peak(q, edge, rate)

    # coordinate search; the innermost tap absorbs every step to hold the sum
    improved = True
    while improved:
        improved = False
        for j in range(1, len(q)):
            for step in (-1, 1):
                trial = q.copy()
                trial[j] += step
                trial[0] -= step
                value = stopband_peak(trial, edge, rate)
                if value < best - 1e-12:
                    q, best, improved = trial, value, True
    return q, best


def design(antennas):
    edge = coefficients.OCCUPIED_EDGE_MHZ[antennas]
    stages = []
    for stage, m in enumerate(HALF_LENGTHS[antennas]):
        rate = coefficients.stage_input_rate_mhz(antennas, stage)
        real = remez_halfband(m, edge / rate)
        q, peak = quantize(real, edge, rate)
        stages.append((tuple(int(v) for v in q[::-1]), 20 * np.log10(peak)))
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail unless coefficients.py matches a fresh design")
    args = parser.parse_args()

    mismatches = 0
    for antennas in (4, 2):
        for stage, (unique, peak) in enumerate(design(antennas)):
            name = coefficients.variant_name(antennas)
            stored = coefficients.STAGES[antennas][stage]
            state = "matches" if stored == unique else "differs"
            if stored != unique:
                mismatches += 1
            print(f"{name} stage {stage}: M={len(unique)} stopband {peak:.2f} dB "
                  f"{list(unique)} ({state})")
    if args.check and mismatches:
        print(f"{mismatches} stage sets differ from coefficients.py")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
