# Reference model self-check

import math
import sys

import numpy as np

from . import engine
from .package import EQ_TAPS, PILOT_CODES
from .partition import (SINE, TEMPLATE, Settings, SymbolLoop, demap, demap_metrics, equalize, forward_fft,
                        nco)
from .site import SampleHistory
from .stimulus import pilot_values, symbol_point

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message, flush=True)


def check_nco():
    worst = 0.0
    for phase in range(0, 1 << 32, 1 << 22):
        c, s = nco(phase)
        angle = 2 * math.pi * (phase >> 22) / 1024
        worst = max(worst, abs(c - 255 * math.cos(angle)), abs(s - 255 * math.sin(angle)))
    expect(worst <= 0.5, "NCO table is off by %.2f LSB" % worst)
    expect(SINE[0] == 0 and SINE[256] == 255, "sine table ends")
    print("nco: worst error %.2f LSB" % worst, flush=True)


def check_fft(rng):
    frames_i = rng.integers(-128, 128, (2000, 8))
    frames_q = rng.integers(-128, 128, (2000, 8))
    bins_i, bins_q = forward_fft(frames_i, frames_q)
    reference = np.fft.fft(frames_i + 1j * frames_q, axis=1)
    error = np.max(np.abs(bins_i + 1j * bins_q - reference))
    expect(error < 2.0, "FFT differs from the DFT by %.2f" % error)
    expect(np.max(np.abs(bins_i)) < 2048 and np.max(np.abs(bins_q)) < 2048, "FFT bins exceed 12 bits")
    print("fft: largest difference from the DFT %.2f" % error, flush=True)


def check_equalizer(rng):
    samples_i = rng.integers(-100, 100, 2000)
    samples_q = rng.integers(-100, 100, 2000)
    seeds_i = list(rng.integers(-3000, 3000, EQ_TAPS))
    seeds_q = list(rng.integers(-3000, 3000, EQ_TAPS))
    spectra_i, spectra_q = engine.spectra(*engine.seed_taps(seeds_i, seeds_q))
    z_i, z_q = equalize(samples_i, samples_q, spectra_i, spectra_q)
    x = samples_i + 1j * samples_q
    taps = (np.array(seeds_i) + 1j * np.array(seeds_q)) / 8192
    worst = 0.0
    for n in range(EQ_TAPS, len(z_i)):
        direct = 4 * sum(taps[j] * x[2 * n - j] for j in range(EQ_TAPS))
        worst = max(worst, abs(z_i[n] + 1j * z_q[n] - direct))
    expect(worst < 4.0, "equalizer differs from the direct filter by %.2f" % worst)
    print("equalizer: largest difference from the direct filter %.2f" % worst, flush=True)


def reference_llrs(r_i, r_q, settings):
    """Max-log LLRs over every constellation point, without folding."""
    w_i = r_i >> 2
    w_q = r_q >> 2
    a_i = np.abs(w_i)
    a_q = np.abs(w_q)
    metrics = {}
    for value in range(32):
        if not settings.apsk32 and value & 1:
            continue
        label = value & 7 if settings.apsk32 else (value >> 1) & 3
        column = 4 if settings.apsk32 else 5
        index = [entry[column] for entry in TEMPLATE].index(label)
        ring, _, u, v, _, _ = TEMPLATE[index]
        radius = (0, settings.radius1, settings.radius2, settings.radius3)[ring]
        sign_i = np.where((w_i < 0) == bool(value & 0x10), 1, -1)
        sign_q = np.where((w_q < 0) == bool(value & 0x08), 1, -1)
        cross = sign_i * ((a_i * u) >> 8) + sign_q * ((a_q * v) >> 8)
        metrics[value] = radius * radius - 2 * radius * cross
    result = []
    for bit in range(4, -1, -1):
        if not settings.apsk32 and bit == 0:
            result.append(np.zeros(len(r_i), np.int64))
            continue
        ones = np.min([m for value, m in metrics.items() if (value >> bit) & 1], axis=0)
        zeros = np.min([m for value, m in metrics.items() if not (value >> bit) & 1], axis=0)
        result.append(ones - zeros)
    return result


def float_llrs(r, settings):
    """Max-log LLRs from exact distances, in floating point."""
    radii = (settings.radius1, settings.radius2, settings.radius3)
    values = [v for v in range(32) if settings.apsk32 or not v & 1]
    distance = {v: np.abs(r / 4.0 - symbol_point(np.array([v]), settings.apsk32, radii)[0]) ** 2 for v in values}
    result = []
    for bit in range(4, -1, -1):
        ones = [d for v, d in distance.items() if (v >> bit) & 1]
        zeros = [d for v, d in distance.items() if not (v >> bit) & 1]
        if not ones:
            result.append(np.zeros(len(r)))
            continue
        result.append(np.min(ones, axis=0) - np.min(zeros, axis=0))
    return result


def check_demapper(rng):
    for settings in (Settings(apsk32=True, radius1=26, radius2=68, radius3=120, llr_shift=8),
                     Settings(apsk32=False, radius1=42, radius2=120, llr_shift=9)):
        count = 20000
        largest = max(settings.radius1, settings.radius2, settings.radius3)
        radius = rng.uniform(0, 4 * largest * 1.2, count)
        angle = rng.uniform(-math.pi, math.pi, count)
        r_i = np.round(radius * np.cos(angle)).astype(np.int64)
        r_q = np.round(radius * np.sin(angle)).astype(np.int64)
        folded = demap_metrics(r_i, r_q, settings)
        unfolded = reference_llrs(r_i, r_q, settings)
        exact = float_llrs(r_i + 1j * r_q, settings)
        shifted = demap(r_i, r_q, settings)
        for bit in range(5):
            mismatches = int(np.sum(folded[bit] != unfolded[bit]))
            expect(mismatches == 0, "LLR %d differs from the unfolded max-log in %d symbols" % (4 - bit, mismatches))

            # Signs must follow the exact distances wherever the decision is clear
            clear = np.abs(exact[bit]) > 8 * largest
            wrong = int(np.sum((np.sign(folded[bit]) != np.sign(exact[bit])) & clear))
            expect(wrong == 0, "LLR %d has %d wrong signs" % (4 - bit, wrong))
            expect(np.all(np.abs(shifted[bit]) <= 15), "LLR %d outside -15 to 15" % (4 - bit))
        print("demapper %s: compared with the full max-log" % ("32-APSK" if settings.apsk32 else "16-APSK"),
              flush=True)


def check_slicer_and_sync(rng):
    settings = Settings(apsk32=True, radius1=26, radius2=68, radius3=120, ring_edge1=138, ring_edge2=552,
                        weight1=15, weight2=8, weight3=4, kp=12, ki=4, frame=128, sync=28, llr_shift=8)
    frames = []
    for _ in range(6):
        frames.append(np.concatenate([pilot_values(), rng.integers(0, 32, 96)]))
    values = np.concatenate(frames)[50:]
    for quarter in range(4):
        ideal = symbol_point(values, True, (104, 272, 480)) * np.exp(1j * (math.pi / 2 * quarter + 0.03))
        z_i = np.round(ideal.real * 256 / 255).astype(np.int64)
        z_q = np.round(ideal.imag * 256 / 255).astype(np.int64)
        trace = SymbolLoop(settings).run(z_i, z_q)
        steps = trace["step"][trace["step"] != 0]
        expect(list(steps[:1]) == ([quarter] if quarter else []), "quadrant %d resolved by steps %s"
               % (quarter, list(steps)))
        locked = np.nonzero(trace["lock"])[0]
        expect(len(locked) > 0, "quadrant %d never locks" % quarter)
        if len(locked):
            start = locked[0] + 8
            wanted = values[start:]
            ring = np.array([TEMPLATE[p][0] for p in trace["point"][start:]])
            expected_ring = np.where(np.abs(symbol_point(wanted, True, (1, 2, 3))) < 1.5, 1,
                                     np.where(np.abs(symbol_point(wanted, True, (1, 2, 3))) < 2.5, 2, 3))
            expect(np.array_equal(ring, expected_ring), "quadrant %d decides wrong rings" % quarter)
            positions = trace["position"][trace["sof"] == 1]
            expect(np.all(positions == 0), "start of frame off position 0")
            pilots = trace["pilot"][start:]
            expect(np.all(pilots == (trace["position"][start:] < 32)), "pilot flags off the pilot field")
    print("slicer and frame sync: four quadrants checked", flush=True)


def check_gradient(rng):
    samples_i = rng.integers(-100, 100, 64)
    samples_q = rng.integers(-100, 100, 64)
    error_i = rng.integers(-60, 60, 2)
    error_q = rng.integers(-60, 60, 2)
    history = SampleHistory()
    for value_i, value_q in zip(samples_i, samples_q):
        history.write(value_i, value_q)
    n0 = 10
    g_i, g_q = engine.gradient(list(zip(error_i, error_q)), history, n0)
    x = samples_i + 1j * samples_q
    e = error_i + 1j * error_q
    for j in range(EQ_TAPS):
        reference = e[0] * np.conj(x[2 * n0 - j]) + e[1] * np.conj(x[2 * n0 + 2 - j])
        expect(g_i[j] == reference.real and g_q[j] == reference.imag, "gradient of tap %d" % j)

    # Start an epoch at the next even word after a reset, with every older word read as zero
    for value in range(7):
        history.write(value, value)
    history.reset()
    expect(history.start == 36 and history.address == 36, "epoch start %d after 35 words and a half" % history.start)
    for value in range(4):
        history.write(value + 1, -value - 1)
    g_i, g_q = engine.gradient([(1, 0), (0, 1)], history, 36)
    reference = [(2 * 36 - j, 2 * 36 + 2 - j) for j in range(EQ_TAPS)]
    x = {72: 1 - 1j, 73: 2 - 2j, 74: 3 - 3j, 75: 4 - 4j}
    for j, (first, second) in enumerate(reference):
        value = np.conj(x.get(first, 0)) + 1j * np.conj(x.get(second, 0))
        expect(g_i[j] == value.real and g_q[j] == value.imag, "gradient of tap %d over the epoch start" % j)
    for _ in range(600):
        history.write(1, 1)
    expect(history.written == 256 and history.current(35) and history.current(0), "words of a whole epoch")
    taps = ([1 << 21] * EQ_TAPS, [-(1 << 20)] * EQ_TAPS)
    new_i, new_q = engine.update(taps[0], taps[1], [0] * EQ_TAPS, [0] * EQ_TAPS, 0, 4)
    expect(new_i[0] == (1 << 21) - (1 << 17) and new_q[0] == -(1 << 20) + (1 << 16), "leak of one update")
    new_i, _ = engine.update([(1 << 23) - 1] * EQ_TAPS, taps[1], [1 << 20] * EQ_TAPS, [0] * EQ_TAPS, 7, 0)
    expect(new_i[0] == (1 << 23) - 1, "tap saturation")
    print("engine: gradient, leak and saturation checked", flush=True)


def check_pilots():
    expect(len(PILOT_CODES) == 32, "pilot field length")
    expect(PILOT_CODES[:4] == (0, 3, 0, 2), "unique word bit order")


def main():
    rng = np.random.default_rng(7)
    check_pilots()
    check_nco()
    check_fft(rng)
    check_equalizer(rng)
    check_demapper(rng)
    check_slicer_and_sync(rng)
    check_gradient(rng)
    if failures:
        print("MODEL CHECK FAIL, %d failures" % len(failures))
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
