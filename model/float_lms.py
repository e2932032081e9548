"""Floating-point LMS reference"""

import math

import numpy as np

# Loop delays in symbols at full rate
TAP_DELAY = 4
PHASE_DELAY = 3


def step_sizes(mu_shift=6, kp_shift=6, ki_shift=12):
    """LMS step and loop gains in symbol units and radians for the register shifts."""
    return (2.0 ** -(10 + mu_shift),
            2 * math.pi * 2.0 ** -(10 + kp_shift),
            2 * math.pi * 2.0 ** -(10 + ki_shift))


def run(samples_i, samples_q, taps=12, start=0, lms_enable=True, loop_enable=True,
        mu_shift=6, kp_shift=6, ki_shift=12, initial=None, table_steps=None):
    """Equalize at one pair a slot, pairing from sample start, and return per-symbol arrays.

    With table_steps set, the rotation phase is truncated to that many steps a turn.
    """
    samples = (np.asarray(samples_i, dtype=float) + 1j * np.asarray(samples_q, dtype=float)) / 16.0
    pair_count = (samples.size - start) // 2
    mu, kp, ki = step_sizes(mu_shift, kp_shift, ki_shift)

    coefficients = np.zeros(taps, dtype=complex)
    if initial is None:
        coefficients[taps // 2] = 1.0
    else:
        coefficients[:] = initial

    suppressed = taps // 2 - 1
    outputs = {name: np.zeros(pair_count, dtype=complex) for name in ("z", "f", "d", "e")}
    outputs["theta"] = np.zeros(pair_count)
    pending_taps = []
    pending_phase = []
    theta = 0.0
    frequency = 0.0
    line = np.zeros(taps, dtype=complex)
    for n in range(pair_count):
        base = start + 2 * n
        line = np.concatenate(([samples[base + 1], samples[base]], line[:-2]))
        window = line.copy()

        # Apply the updates that have reached the taps and the NCO
        while pending_taps and pending_taps[0][0] <= n - TAP_DELAY:
            coefficients += pending_taps.pop(0)[1]
        while pending_phase and pending_phase[0][0] <= n - PHASE_DELAY:
            error_phase = pending_phase.pop(0)[1]
            theta += frequency + kp * error_phase
            frequency += ki * error_phase

        # Filter, rotate, fold and slice
        angle = theta
        if table_steps:
            step = 2 * math.pi / table_steps
            angle = math.floor(theta / step) * step
        y = np.dot(coefficients, window)
        z = y * np.exp(-1j * angle)
        folded = complex((z.real + 16.0) % 32.0 - 16.0, (z.imag + 16.0) % 32.0 - 16.0)
        decision = complex(2 * math.floor(folded.real / 2) + 1, 2 * math.floor(folded.imag / 2) + 1)
        error = folded - decision
        outputs["z"][n] = z
        outputs["f"][n] = folded
        outputs["d"][n] = decision
        outputs["e"][n] = error
        outputs["theta"][n] = theta
        if n < suppressed:
            continue

        # Queue the tap and loop updates
        if lms_enable:
            back = error * np.exp(1j * angle)
            pending_taps.append((n, -mu * back * np.conj(window)))
        if loop_enable:
            error_phase = error.imag * decision.real - error.real * decision.imag
            pending_phase.append((n, error_phase))

    outputs["taps"] = coefficients
    outputs["theta_final"] = theta
    outputs["frequency"] = frequency
    return outputs


def error_power(outputs, last=1024):
    """Mean squared error over the last symbols in error LSB squared (256 LSB a symbol unit)."""
    error = outputs["e"][-last:]
    return float(np.mean(np.abs(error) ** 2) * 256.0 ** 2)
