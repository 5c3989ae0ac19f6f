# Carrier partition model

import math
from collections import deque
from dataclasses import dataclass

import numpy as np

from .package import PILOT_CODES, PILOT_SYMBOLS, SUBFILTERS, UNIQUE_WORD_I, UNIQUE_WORD_Q

MASK32 = 0xFFFFFFFF

# Frame synchronizer states
HUNT = 0
VERIFY = 1
LOCKED = 2

# Misses at the end of the pilot field before the synchronizer hunts again
SYNC_MISSES = 3

# Template points of the first quadrant: ring, angle, unit vector, 32-APSK and 16-APSK labels
TEMPLATE = (
    (1, 45.0, 180, 180, 0b000, 0b00),
    (2, 15.0, 246, 66, 0b001, 0b01),
    (2, 45.0, 180, 180, 0b011, 0b11),
    (2, 75.0, 66, 246, 0b010, 0b10),
    (3, 11.25, 250, 50, 0b101, None),
    (3, 33.75, 212, 142, 0b111, None),
    (3, 56.25, 142, 212, 0b110, None),
    (3, 78.75, 50, 250, 0b100, None),
)


def sat(value, bits):
    """Clip an integer or an integer array to a signed range."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return low if value < low else high if value > high else value


def round_half_up(value):
    return math.floor(value + 0.5)


def _sine_table():
    table = []
    for i in range(257):
        value = 255.0 * math.sin(math.pi * i / 512.0)
        # Guard against a table entry that float rounding could move
        if abs(value - math.floor(value) - 0.5) < 1e-6:
            raise RuntimeError("sine table entry %d is a rounding tie" % i)
        table.append(round_half_up(value))
    return tuple(table)


SINE = _sine_table()


def nco(phase):
    """Cosine and sine of the NCO phase accumulator."""
    theta = (phase >> 22) & 0x3FF
    quarter = theta >> 8
    index = theta & 0xFF
    if quarter == 0:
        return SINE[256 - index], SINE[index]
    if quarter == 1:
        return -SINE[index], SINE[256 - index]
    if quarter == 2:
        return -SINE[256 - index], -SINE[index]
    return SINE[index], -SINE[256 - index]


@dataclass
class Settings:
    """Per-carrier register settings."""

    apsk32: bool = True
    radius1: int = 0
    radius2: int = 0
    radius3: int = 0
    ring_edge1: int = 0
    ring_edge2: int = 0
    weight1: int = 0
    weight2: int = 0
    weight3: int = 0
    kp: int = 0
    ki: int = 0
    frame: int = 512
    sync: int = 28
    llr_shift: int = 0
    adaptation: int = 0
    mu: int = 0
    leak: int = 0
    train: int = 0

    def radius(self, ring):
        return (0, self.radius1, self.radius2, self.radius3)[ring]

    def weight(self, ring):
        return (0, self.weight1, self.weight2, self.weight3)[ring]

    def registers(self):
        """Carrier register offsets and values."""
        return (
            (0x0, int(self.apsk32) | (self.adaptation << 1)),
            (0x1, self.radius1 | (self.radius2 << 8)),
            (0x2, self.radius3 | (self.llr_shift << 8)),
            (0x3, self.ring_edge1),
            (0x4, self.ring_edge2),
            (0x5, self.weight1 | (self.weight2 << 4) | (self.weight3 << 8)),
            (0x6, self.kp | (self.ki << 4)),
            (0x7, self.frame),
            (0x8, self.sync),
            (0x9, self.mu | (self.leak << 4)),
            (0xA, self.train),
        )

    def points(self):
        """Template points that take part in the modulation."""
        return range(8) if self.apsk32 else range(4)


# Front end

def block_frames(samples_i, samples_q):
    """Overlap-save frames of every complete block since a clk_smp reset."""
    blocks = len(samples_i) // 4
    padded_i = np.concatenate([np.zeros(4, np.int64), np.asarray(samples_i[:4 * blocks], np.int64)])
    padded_q = np.concatenate([np.zeros(4, np.int64), np.asarray(samples_q[:4 * blocks], np.int64)])
    index = 4 * np.arange(blocks)[:, None] + np.arange(8)[None, :]
    return padded_i[index], padded_q[index]


def _dft4(a, b, c, d):
    """4-point DFT of complex (I, Q) pairs."""
    ac_i = a[0] - c[0]
    ac_q = a[1] - c[1]
    bd_i = b[0] - d[0]
    bd_q = b[1] - d[1]
    d0 = (a[0] + b[0] + c[0] + d[0], a[1] + b[1] + c[1] + d[1])
    d1 = (ac_i + bd_q, ac_q - bd_i)
    d2 = (a[0] - b[0] + c[0] - d[0], a[1] - b[1] + c[1] - d[1])
    d3 = (ac_i - bd_q, ac_q + bd_i)
    return d0, d1, d2, d3


def _scale_root_half(value):
    return (181 * value) >> 8


def forward_fft(frame_i, frame_q):
    """8-point FFT by even and odd 4-point DFTs, along the last axis."""
    column = [(frame_i[..., n], frame_q[..., n]) for n in range(8)]
    even = _dft4(column[0], column[2], column[4], column[6])
    odd = _dft4(column[1], column[3], column[5], column[7])
    twiddled = (
        odd[0],
        (_scale_root_half(odd[1][0] + odd[1][1]), _scale_root_half(odd[1][1] - odd[1][0])),
        (odd[2][1], -odd[2][0]),
        (_scale_root_half(odd[3][1] - odd[3][0]), _scale_root_half(-odd[3][0] - odd[3][1])),
    )
    bins_i = [None] * 8
    bins_q = [None] * 8
    for k in range(4):
        bins_i[k] = even[k][0] + twiddled[k][0]
        bins_q[k] = even[k][1] + twiddled[k][1]
        bins_i[k + 4] = even[k][0] - twiddled[k][0]
        bins_q[k + 4] = even[k][1] - twiddled[k][1]
    return np.stack(bins_i, axis=-1), np.stack(bins_q, axis=-1)


def filter_bank(bins_i, bins_q, spectra_i, spectra_q):
    """Sub-filter bank output Y for every block.

    spectra_i and spectra_q hold the active bank of each block, shape (blocks, P, 8).
    """
    blocks = bins_i.shape[0]
    total_i = np.zeros((blocks, 8), np.int64)
    total_q = np.zeros((blocks, 8), np.int64)
    for p in range(SUBFILTERS):
        delayed_i = np.zeros((blocks, 8), np.int64)
        delayed_q = np.zeros((blocks, 8), np.int64)
        delayed_i[p:] = bins_i[:blocks - p]
        delayed_q[p:] = bins_q[:blocks - p]
        h_i = spectra_i[:, p, :]
        h_q = spectra_q[:, p, :]
        total_i += h_i * delayed_i - h_q * delayed_q
        total_q += h_i * delayed_q + h_q * delayed_i
    return total_i, total_q


def inverse_fft(total_i, total_q):
    """Kept IFFT positions 4 and 6, as equalizer outputs z(2b) and z(2b+1)."""
    sign = np.array([1, -1, 1, -1, 1, -1, 1, -1], np.int64)
    a4_i = (total_i * sign).sum(axis=1)
    a4_q = (total_q * sign).sum(axis=1)
    y_i = [total_i[:, k] for k in range(8)]
    y_q = [total_q[:, k] for k in range(8)]
    a6_i = y_i[0] + y_q[1] - y_i[2] - y_q[3] + y_i[4] + y_q[5] - y_i[6] - y_q[7]
    a6_q = y_q[0] - y_i[1] - y_q[2] + y_i[3] + y_q[4] - y_i[5] - y_q[6] + y_i[7]
    blocks = total_i.shape[0]
    z_i = np.empty(2 * blocks, np.int64)
    z_q = np.empty(2 * blocks, np.int64)
    z_i[0::2] = sat(a4_i >> 10, 12)
    z_q[0::2] = sat(a4_q >> 10, 12)
    z_i[1::2] = sat(a6_i >> 10, 12)
    z_q[1::2] = sat(a6_q >> 10, 12)
    return z_i, z_q


def equalize(samples_i, samples_q, spectra_i, spectra_q):
    """Equalizer outputs of one clk_smp epoch with one bank per block."""
    frame_i, frame_q = block_frames(samples_i, samples_q)
    bins_i, bins_q = forward_fft(frame_i, frame_q)
    blocks = bins_i.shape[0]
    spectra_i = np.broadcast_to(spectra_i, (blocks, SUBFILTERS, 8))
    spectra_q = np.broadcast_to(spectra_q, (blocks, SUBFILTERS, 8))
    total_i, total_q = filter_bank(bins_i, bins_q, spectra_i, spectra_q)
    return inverse_fft(total_i, total_q)


# Carrier loop, frame synchronizer and error generator

def _rotated_word(quarters):
    """Sign patterns of the unique word turned by a number of quarter turns."""
    word_i = 0
    word_q = 0
    for i in range(PILOT_SYMBOLS):
        code = (PILOT_CODES[i] + quarters) % 4
        word_i |= (1 if code in (1, 2) else 0) << (31 - i)
        word_q |= (1 if code in (2, 3) else 0) << (31 - i)
    return word_i, word_q


ROTATED_WORDS = tuple(_rotated_word(q) for q in range(4))
assert ROTATED_WORDS[0] == (UNIQUE_WORD_I, UNIQUE_WORD_Q)

TRACE_FIELDS = (
    "z_i", "z_q", "phase", "cos", "sin", "r_i", "r_q", "ring", "point", "u_i", "u_q",
    "pe", "step", "state", "position", "misses", "pilot", "sof", "lock", "err_i", "err_q",
)


class SymbolLoop:
    """Carrier loop, frame synchronizer and error generator of one carrier.

    The state persists between calls of run(), so a stream can be fed in pieces.
    A new object stands for the clk_sym domain after its reset.
    """

    def __init__(self, settings):
        self.settings = settings
        self.phase = 0
        self.integrator = 0
        self.pending = deque([(255, 0)] * 6)
        self.phase_used = deque([0] * 6)
        self.history_i = 0
        self.history_q = 0
        self.state = HUNT
        self.position = 0
        self.misses = 0
        self.symbols = 0
        self.reset_history_used = False
        radius = [settings.radius(ring) for ring in range(4)]
        self.point_coordinates = []
        for ring, _, u, v, _, _ in TEMPLATE:
            self.point_coordinates.append(((radius[ring] * u) >> 6, (radius[ring] * v) >> 6))
        self.weights = [settings.weight(ring) for ring in range(4)]

    def run(self, z_i, z_q):
        """Process equalizer outputs in order and return the per-symbol trace."""
        settings = self.settings
        apsk32 = settings.apsk32
        edge1 = settings.ring_edge1
        edge2 = settings.ring_edge2
        kp = settings.kp
        ki = settings.ki
        frame = settings.frame
        threshold = settings.sync
        weights = self.weights
        coordinates = self.point_coordinates
        pending = self.pending
        count = len(z_i)
        rows = [[0] * count for _ in TRACE_FIELDS]
        (t_zi, t_zq, t_phase, t_cos, t_sin, t_ri, t_rq, t_ring, t_point, t_ui, t_uq, t_pe, t_step,
         t_state, t_position, t_misses, t_pilot, t_sof, t_lock, t_erri, t_errq) = rows
        z_i = [int(v) for v in z_i]
        z_q = [int(v) for v in z_q]
        phase_used = self.phase_used
        for n in range(count):
            zi = z_i[n]
            zq = z_q[n]

            # Rotate by the phase of six symbols back
            c, s = pending.popleft()
            used = phase_used.popleft()
            ri = sat((zi * c + zq * s) >> 8, 12)
            rq = sat((zq * c - zi * s) >> 8, 12)

            # Slice
            m = (ri * ri + rq * rq) >> 8
            if m < edge1:
                ring = 1
            elif not apsk32 or m < edge2:
                ring = 2
            else:
                ring = 3
            ai = -ri if ri < 0 else ri
            aq = -rq if rq < 0 else rq
            if ring == 1:
                point = 0
            elif ring == 2:
                if 256 * aq < 148 * ai:
                    point = 1
                elif 148 * aq < 256 * ai:
                    point = 2
                else:
                    point = 3
            else:
                if 256 * aq < 106 * ai:
                    point = 4
                elif aq < ai:
                    point = 5
                elif 106 * aq < 256 * ai:
                    point = 6
                else:
                    point = 7
            ui = TEMPLATE[point][2]
            uq = TEMPLATE[point][3]
            if ri < 0:
                ui = -ui
            if rq < 0:
                uq = -uq

            # Detect the phase error
            v = (rq * ui - ri * uq) >> 8
            pe = sat((v * weights[ring]) >> 2, 12)

            # Correlate the unique word
            self.history_i = ((self.history_i << 1) | (1 if ri < 0 else 0)) & MASK32
            self.history_q = ((self.history_q << 1) | (1 if rq < 0 else 0)) & MASK32
            self.position = (self.position + 1) % frame
            step = 0
            judged = self.state == HUNT or self.position == 31
            if judged:
                counts = [
                    (~((self.history_i ^ word_i) | (self.history_q ^ word_q)) & MASK32).bit_count()
                    for word_i, word_q in ROTATED_WORDS
                ]
                best = max(range(4), key=lambda q: (counts[q], -q))
                found = counts[best] >= threshold
                if found and self.symbols < 31:
                    # Reset contents of the correlator took part in a detection
                    self.reset_history_used = True
                if found:
                    if best != 0:
                        step = best
                    self.position = 31
                if self.state == HUNT:
                    if found:
                        self.state = VERIFY
                elif self.state == VERIFY:
                    if counts[0] >= threshold:
                        self.state = LOCKED
                        self.misses = 0
                    elif not found:
                        self.state = HUNT
                else:
                    if found:
                        self.misses = 0
                    else:
                        self.misses += 1
                        if self.misses == SYNC_MISSES:
                            self.state = HUNT
                            self.misses = 0
            locked = self.state == LOCKED
            pilot = locked and self.position < PILOT_SYMBOLS
            sof = locked and self.position == 0

            # Filter the loop and look up the new phase
            old_integrator = self.integrator
            self.integrator = sat(old_integrator + (pe << ki), 32)
            self.phase = (self.phase + old_integrator + (pe << kp) + (step << 30)) & MASK32
            pending.append(nco(self.phase))
            phase_used.append(self.phase)

            # Form the error in the equalizer frame
            if pilot:
                code = PILOT_CODES[self.position]
                di, dq = coordinates[0]
                if code in (1, 2):
                    di = -di
                if code in (2, 3):
                    dq = -dq
            else:
                di, dq = coordinates[point]
                if ri < 0:
                    di = -di
                if rq < 0:
                    dq = -dq
            ei = di - ri
            eq = dq - rq
            erri = sat((ei * c - eq * s) >> 10, 7)
            errq = sat((eq * c + ei * s) >> 10, 7)

            t_zi[n] = zi
            t_zq[n] = zq
            t_phase[n] = used
            t_cos[n] = c
            t_sin[n] = s
            t_ri[n] = ri
            t_rq[n] = rq
            t_ring[n] = ring
            t_point[n] = point
            t_ui[n] = ui
            t_uq[n] = uq
            t_pe[n] = pe
            t_step[n] = step
            t_state[n] = self.state
            t_position[n] = self.position
            t_misses[n] = self.misses
            t_pilot[n] = pilot
            t_sof[n] = sof
            t_lock[n] = locked
            t_erri[n] = erri
            t_errq[n] = errq
            self.symbols += 1
        return {name: np.array(row, np.int64) for name, row in zip(TRACE_FIELDS, rows)}


# LLR demapper

def demap_metrics(r_i, r_q, settings):
    """LLRs before the shift and the clip, as signed arrays (L4, L3, L2, L1, L0)."""
    w_i = np.asarray(r_i, np.int64) >> 2
    w_q = np.asarray(r_q, np.int64) >> 2
    a_i = np.abs(w_i)
    a_q = np.abs(w_q)
    big = np.int64(1) << 40
    min_m1 = np.full(a_i.shape, big)
    min_m2 = np.full(a_i.shape, big)
    min_m4 = np.full(a_i.shape, big)
    label_bits = 3 if settings.apsk32 else 2
    min_one = [np.full(a_i.shape, big) for _ in range(label_bits)]
    min_zero = [np.full(a_i.shape, big) for _ in range(label_bits)]
    for index in settings.points():
        ring, _, u, v, label32, label16 = TEMPLATE[index]
        label = label32 if settings.apsk32 else label16
        radius = settings.radius(ring)
        x = (a_i * u) >> 8
        y = (a_q * v) >> 8
        total = x + y
        difference = y - x
        m1 = radius * radius - 2 * radius * total
        m2 = radius * radius - 2 * radius * difference
        m4 = radius * radius + 2 * radius * difference
        min_m1 = np.minimum(min_m1, m1)
        min_m2 = np.minimum(min_m2, m2)
        min_m4 = np.minimum(min_m4, m4)
        for bit in range(label_bits):
            if (label >> (label_bits - 1 - bit)) & 1:
                min_one[bit] = np.minimum(min_one[bit], m1)
            else:
                min_zero[bit] = np.minimum(min_zero[bit], m1)
    l4 = min_m2 - min_m1
    l4 = np.where(w_i < 0, -l4, l4)
    l3 = min_m4 - min_m1
    l3 = np.where(w_q < 0, -l3, l3)
    raw = [l4, l3] + [min_one[bit] - min_zero[bit] for bit in range(label_bits)]
    if not settings.apsk32:
        raw.append(np.zeros(a_i.shape, np.int64))
    return raw


def demap(r_i, r_q, settings):
    """Five 5-bit LLRs per symbol, as signed arrays (L4, L3, L2, L1, L0)."""
    return [np.clip(value >> settings.llr_shift, -15, 15) for value in demap_metrics(r_i, r_q, settings)]


def llr_words(llrs, sof):
    """Output words {sof, L4, L3, L2, L1, L0}."""
    word = np.asarray(sof, np.int64) << 25
    for k, value in enumerate(llrs):
        word |= (value & 0x1F) << (20 - 5 * k)
    return word


def hard_bits(llrs):
    """Hard decisions {b4 .. b0} from the LLR signs."""
    bits = np.zeros(llrs[0].shape, np.int64)
    for k, value in enumerate(llrs):
        bits |= (value < 0).astype(np.int64) << (4 - k)
    return bits
