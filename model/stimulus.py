# Carrier stimulus

import math
from dataclasses import dataclass, field

import numpy as np

from .package import EQ_TAPS, PILOT_CODES, PILOT_SYMBOLS
from .partition import TEMPLATE, round_half_up

# Rotator gain at phase zero, 255/256, taken out of the equalizer targets
ROTATOR_GAIN = 255.0 / 256.0


def symbol_point(values, apsk32, radii):
    """Complex constellation points of 5-bit symbol values {b4 .. b0}."""
    values = np.asarray(values)
    negative_i = (values >> 4) & 1
    negative_q = (values >> 3) & 1
    if apsk32:
        label = values & 7
        table = {entry[4]: entry for entry in TEMPLATE}
    else:
        label = (values >> 1) & 3
        table = {entry[5]: entry for entry in TEMPLATE if entry[5] is not None}
    points = np.zeros(values.shape, complex)
    for key, (ring, angle, _, _, _, _) in table.items():
        radians = math.radians(angle)
        points = np.where(label == key, radii[ring - 1] * complex(math.cos(radians), math.sin(radians)), points)
    real = np.where(negative_i == 1, -points.real, points.real)
    imaginary = np.where(negative_q == 1, -points.imag, points.imag)
    return real + 1j * imaginary


def pilot_values(quarters=0):
    """Symbol values of the pilot field, turned by a number of quarter turns."""
    values = []
    for code in PILOT_CODES:
        code = (code + quarters) % 4
        negative_i = 1 if code in (1, 2) else 0
        negative_q = 1 if code in (2, 3) else 0
        values.append((negative_i << 4) | (negative_q << 3))
    return np.array(values, np.int64)


def turned_values(values, quarters, apsk32):
    """Symbol values whose points are those of other values turned by quarter turns."""
    candidates = np.arange(32) if apsk32 else np.arange(0, 32, 2)
    points = symbol_point(candidates, apsk32, (1.0, 2.0, 3.0))
    table = np.zeros(32, np.int64)
    for value, point in zip(candidates, points):
        table[value] = candidates[int(np.argmin(np.abs(points - point * 1j ** quarters)))]
    return table[np.asarray(values)]


def frame_values(frame, count, apsk32, rng, identical):
    """Symbol values of a run of frames, pilot field first."""
    pilots = pilot_values()
    frames = []
    data = None
    for _ in range(count):
        if data is None or not identical:
            data = rng.integers(0, 32, frame - PILOT_SYMBOLS)
            if not apsk32:
                data &= 0b11110
        frames.append(np.concatenate([pilots, data]))
    return np.concatenate(frames)


def root_raised_cosine(beta, span, samples_per_symbol=2):
    """Root-raised-cosine taps over +-span symbols, unit energy."""
    times = np.arange(-span * samples_per_symbol, span * samples_per_symbol + 1) / samples_per_symbol
    taps = []
    for t in times:
        if abs(t) < 1e-12:
            value = 1.0 - beta + 4.0 * beta / math.pi
        elif abs(abs(t) - 1.0 / (4.0 * beta)) < 1e-9:
            value = (beta / math.sqrt(2.0)) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                               + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
        else:
            value = (math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta))) / (
                math.pi * t * (1 - (4 * beta * t) ** 2))
        taps.append(value)
    taps = np.array(taps)
    return taps / math.sqrt(np.sum(taps ** 2))


@dataclass
class Channel:
    """Transmit pulse, multipath and impairments of one carrier."""

    level: float = 1.0
    radii: tuple = (1.0, 2.64, 4.64)
    apsk32: bool = True
    pulse: np.ndarray = field(default_factory=lambda: root_raised_cosine(0.35, 1.5))
    multipath: tuple = (1.0,)
    phase_degrees: float = 0.0
    frequency: float = 0.0
    noise: float = 0.0
    seed: int = 1

    def response(self):
        """Pulse and multipath at the sample rate."""
        return np.convolve(self.pulse, np.asarray(self.multipath, complex)) * self.level

    def waveform(self, values):
        """Complex samples at two per symbol for a sequence of symbol values."""
        symbols = symbol_point(values, self.apsk32, self.radii)
        upsampled = np.zeros(2 * len(symbols), complex)
        upsampled[0::2] = symbols
        signal = np.convolve(upsampled, self.response())[:len(upsampled)]
        times = np.arange(len(signal)) / 2.0
        signal = signal * np.exp(1j * (math.radians(self.phase_degrees) + 2 * math.pi * self.frequency * times))
        rng = np.random.default_rng(self.seed)
        signal = signal + self.noise * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
        return signal

    def quantize(self, values):
        """8-bit I and Q samples."""
        signal = self.waveform(values)
        samples_i = np.clip(np.floor(signal.real + 0.5), -128, 127).astype(np.int64)
        samples_q = np.clip(np.floor(signal.imag + 0.5), -128, 127).astype(np.int64)
        return samples_i, samples_q


def design_equalizer(channel, radii_registers, with_multipath=True, symbols=6000, seed=99):
    """Least-squares equalizer taps (1.0 = 8192) and their symbol delay.

    The target is the constellation with the register radii, so that the
    equalizer output lands on the slicer's rings.
    """
    rng = np.random.default_rng(seed)
    values = rng.integers(0, 32, symbols)
    if not channel.apsk32:
        values &= 0b11110
    probe = Channel(level=channel.level, radii=channel.radii, apsk32=channel.apsk32, pulse=channel.pulse,
                    multipath=channel.multipath if with_multipath else (1.0,), noise=channel.noise, seed=seed + 1)
    received = probe.waveform(values)
    target = symbol_point(values, channel.apsk32, radii_registers) / ROTATOR_GAIN
    rows = np.arange(EQ_TAPS, symbols - EQ_TAPS)
    matrix = received[2 * rows[:, None] - np.arange(EQ_TAPS)[None, :]]
    best = None
    for delay in range(0, EQ_TAPS):
        wanted = target[rows - delay]
        taps, _, _, _ = np.linalg.lstsq(matrix, wanted, rcond=None)
        residual = np.mean(np.abs(matrix @ taps - wanted) ** 2)
        if best is None or residual < best[0]:
            best = (residual, delay, taps)
    _, delay, taps = best
    seeds_i = [int(round_half_up(v)) for v in taps.real * 8192]
    seeds_q = [int(round_half_up(v)) for v in taps.imag * 8192]
    return seeds_i, seeds_q, delay
