# Adaptation engine arithmetic

import numpy as np

from .package import EQ_TAPS, SUBFILTERS
from .partition import forward_fft, sat


def seed_taps(seeds_i, seeds_q):
    """Taps loaded by a seed command from 16-bit seed words."""
    return [int(v) << 8 for v in seeds_i], [int(v) << 8 for v in seeds_q]


def gradient(error_i, error_q, samples_i, samples_q, n0):
    """Exact gradient of the block whose errors sit at n0 and n0 + 1.

    error_* hold the stored 7-bit errors by history index, samples_* the
    samples x(i) by sample number since the carrier's clk_smp reset.
    """
    if 2 * n0 - (EQ_TAPS - 1) < 0:
        raise ValueError("block %d reads samples from before the clk_smp reset" % n0)
    g_i = []
    g_q = []
    for j in range(EQ_TAPS):
        total_i = 0
        total_q = 0
        for n, sample in ((n0, 2 * n0 - j), (n0 + 1, 2 * n0 + 2 - j)):
            ei = int(error_i[n])
            eq = int(error_q[n])
            xi = int(samples_i[sample])
            xq = int(samples_q[sample])
            total_i += ei * xi + eq * xq
            total_q += eq * xi - ei * xq
        g_i.append(total_i)
        g_q.append(total_q)
    return g_i, g_q


def update(taps_i, taps_q, g_i, g_q, mu, leak):
    """Leaky LMS step of every tap."""
    new_i = []
    new_q = []
    for h, g, out in ((taps_i, g_i, new_i), (taps_q, g_q, new_q)):
        for value, step in zip(h, g):
            leak_term = (value >> leak) if leak else 0
            out.append(sat(value - leak_term + (step << mu), 24))
    return new_i, new_q


def readback(taps):
    """16-bit tap values as TAP_I and TAP_Q return them."""
    return [value >> 8 for value in taps]


def spectra(taps_i, taps_q):
    """Sub-filter spectra of the taps, arrays of shape (P, 8)."""
    frame_i = np.zeros((SUBFILTERS, 8), np.int64)
    frame_q = np.zeros((SUBFILTERS, 8), np.int64)
    for p in range(SUBFILTERS):
        for j in range(4):
            frame_i[p, j] = taps_i[4 * p + j] >> 8
            frame_q[p, j] = taps_q[4 * p + j] >> 8
    bins_i, bins_q = forward_fft(frame_i, frame_q)
    return sat(bins_i >> 4, 12), sat(bins_q >> 4, 12)


def spectra_saturate(taps_i, taps_q):
    """True when any bin of the taps' spectra clips at 12 bits."""
    frame_i = np.zeros((SUBFILTERS, 8), np.int64)
    frame_q = np.zeros((SUBFILTERS, 8), np.int64)
    for p in range(SUBFILTERS):
        for j in range(4):
            frame_i[p, j] = taps_i[4 * p + j] >> 8
            frame_q[p, j] = taps_q[4 * p + j] >> 8
    bins_i, bins_q = forward_fft(frame_i, frame_q)
    limit = 2047
    return bool(np.any(np.abs(bins_i >> 4) > limit) or np.any(np.abs(bins_q >> 4) > limit))
