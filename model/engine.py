# Adaptation engine arithmetic

import numpy as np

from .package import EQ_TAPS, SUBFILTERS
from .partition import forward_fft, sat


def seed_taps(seeds_i, seeds_q):
    """Taps loaded by a seed command from 16-bit seed words."""
    return [int(v) << 8 for v in seeds_i], [int(v) << 8 for v in seeds_q]


def gradient(errors, history, n0):
    """Exact gradient of the block whose errors sit at history words n0 and n0 + 1.

    errors holds the stored 7-bit errors (I, Q) of words n0 and n0 + 1, and
    history is the site's sample history as the engine reads it, which gives
    zero for a word that the carrier's epoch has not written.
    """
    g_i = []
    g_q = []
    for j in range(EQ_TAPS):
        total_i = 0
        total_q = 0
        for (ei, eq), sample in zip(errors, (2 * n0 - j, 2 * n0 + 2 - j)):
            xi, xq = history.sample(sample)
            total_i += int(ei) * xi + int(eq) * xq
            total_q += int(eq) * xi - int(ei) * xq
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
