"""Converter stimulus for the equalizer"""

from dataclasses import dataclass

import numpy as np

SYMBOLS = 5120
SAMPLE_UNIT = 16
SAMPLE_LIMIT = 511
MODULO = 32

# Symbol-spaced channel that the precoder cancels
FEEDBACK = (0.22 + 0.09j, -0.07 + 0.05j)

# Half-symbol-spaced residual channel left to the FFE, main tap at index 1
RESIDUAL = (0.0225 - 0.015j, 1.0, 0.045 + 0.030j, -0.018 + 0.012j)

ROLL_OFF = 0.35
PULSE_SPAN = 4
GUARD = 8

# Carrier and noise of the case streams, noise in symbol units a dimension
# Start the streams under 200 Hz at phases where the 256-step table of release
# 2.2 reads P0 low in its swing of error power, so that the recovery sequence
# fails on that release.
CASES = {
    "static": {"seed": 1, "phase_deg": 3.0, "offset_per_symbol": 0.0, "noise": 0.1},
    "offset": {"seed": 2, "phase_deg": 2.0, "offset_per_symbol": 3e-5, "noise": 0.1},
    "offset_quiet": {"seed": 3, "phase_deg": 2.0, "offset_per_symbol": 3e-5, "noise": 0.04},
    "plus10k": {"seed": 4, "phase_deg": 2.0, "offset_per_symbol": 3.2e-4, "noise": 0.1},
    "plus10k_quiet": {"seed": 5, "phase_deg": 2.0, "offset_per_symbol": 3.2e-4, "noise": 0.04},
    "minus10k": {"seed": 6, "phase_deg": 2.0, "offset_per_symbol": -3.2e-4, "noise": 0.1},
    "minus10k_quiet": {"seed": 7, "phase_deg": 2.0, "offset_per_symbol": -3.2e-4, "noise": 0.04},
    "zero": {"seed": 9, "phase_deg": 0.4, "offset_per_symbol": 0.0, "noise": 0.1},
    "zero_quiet": {"seed": 9, "phase_deg": 0.4, "offset_per_symbol": 0.0, "noise": 0.04},
    "plus44_quiet": {"seed": 8, "phase_deg": 2.8, "offset_per_symbol": 1.408e-6, "noise": 0.04},
    "plus64": {"seed": 9, "phase_deg": 2.8, "offset_per_symbol": 2.048e-6, "noise": 0.1},
    "plus64_quiet": {"seed": 9, "phase_deg": 2.8, "offset_per_symbol": 2.048e-6, "noise": 0.04},
    "minus150": {"seed": 8, "phase_deg": 1.6, "offset_per_symbol": -4.8e-6, "noise": 0.1},
    "minus150_quiet": {"seed": 8, "phase_deg": 1.6, "offset_per_symbol": -4.8e-6, "noise": 0.04},
}


@dataclass
class Stream:
    samples_i: np.ndarray
    samples_q: np.ndarray
    symbols: np.ndarray
    labels: np.ndarray
    parity: int
    clipped: int


def gray_label(points):
    index = (points + 15) // 2
    return index ^ (index >> 1)


def symbol_parity(taps):
    """Sample parity of the symbol instant that the centre tap meets with pairing from sample 0."""
    return (1 - taps // 2) % 2


def raised_cosine(roll_off, span):
    times = np.arange(-2 * span, 2 * span + 1) / 2.0
    denominator = 1.0 - (2.0 * roll_off * times) ** 2
    singular = np.abs(denominator) < 1e-9
    taper = np.where(singular, np.pi / 4,
                     np.cos(np.pi * roll_off * times) / np.where(singular, 1.0, denominator))
    return np.sinc(times) * taper


def precode(points, feedback):
    """Tomlinson-Harashima precoder, modulo 32 per dimension into [-16, 16)."""
    sent = np.zeros(points.size, dtype=complex)
    history = [0j] * len(feedback)
    for n, point in enumerate(points):
        value = point - sum(b * h for b, h in zip(feedback, history))
        value = complex((value.real + 16) % MODULO - 16, (value.imag + 16) % MODULO - 16)
        sent[n] = value
        history = [value] + history[:-1]
    return sent


def response(feedback=FEEDBACK, residual=RESIDUAL, roll_off=ROLL_OFF):
    """Half-symbol-spaced response from a precoded symbol to the converter, cursor normalized to 1."""
    pulse = raised_cosine(roll_off, PULSE_SPAN)
    spread = np.zeros(2 * len(feedback) + 1, dtype=complex)
    spread[0] = 1.0
    for position, b in enumerate(feedback):
        spread[2 * (position + 1)] = b
    total = np.convolve(np.convolve(pulse, np.asarray(residual)), spread)
    cursor = 2 * PULSE_SPAN + 1
    return total / total[cursor], cursor


def make_stream(seed, taps=12, phase_deg=0.0, offset_per_symbol=0.0, noise=0.0,
                symbols=SYMBOLS, feedback=FEEDBACK, residual=RESIDUAL, roll_off=ROLL_OFF):
    """Samples at 2 per symbol, symbol j at sample 2j + parity, one symbol unit 16 LSB."""
    rng = np.random.default_rng(seed)
    total_symbols = symbols + 2 * GUARD
    levels = np.arange(-15, 16, 2)
    points = rng.choice(levels, total_symbols) + 1j * rng.choice(levels, total_symbols)
    sent = precode(points, feedback)

    # Shape and pass the channel at two samples a symbol
    impulses = np.zeros(2 * total_symbols, dtype=complex)
    impulses[::2] = sent
    channel, cursor = response(feedback, residual, roll_off)
    received = np.convolve(impulses, channel)

    # Cut so that kept symbol j peaks at sample 2j + parity
    parity = symbol_parity(taps)
    start = 2 * GUARD + cursor - parity
    received = received[start:start + 2 * symbols]

    # Rotate by the carrier offset and add noise
    times = (np.arange(received.size) - parity) / 2.0
    received = received * np.exp(1j * (np.deg2rad(phase_deg) + 2 * np.pi * offset_per_symbol * times))
    received = received + noise * (rng.standard_normal(received.size)
                                   + 1j * rng.standard_normal(received.size))

    # Quantize to the 10-bit converter
    scaled = received * SAMPLE_UNIT
    samples_i = np.rint(scaled.real).astype(np.int64)
    samples_q = np.rint(scaled.imag).astype(np.int64)
    clipped = int(np.sum((samples_i > SAMPLE_LIMIT) | (samples_i < -SAMPLE_LIMIT - 1))
                  + np.sum((samples_q > SAMPLE_LIMIT) | (samples_q < -SAMPLE_LIMIT - 1)))
    samples_i = np.clip(samples_i, -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
    samples_q = np.clip(samples_q, -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)

    kept = points[GUARD:GUARD + symbols]
    point_i = kept.real.astype(np.int64)
    point_q = kept.imag.astype(np.int64)
    labels = gray_label(point_i) | (gray_label(point_q) << 4)
    return Stream(samples_i, samples_q, point_i + 1j * point_q, labels, parity, clipped)


def case_stream(name, taps=12, symbols=SYMBOLS):
    return make_stream(taps=taps, symbols=symbols, **CASES[name])
