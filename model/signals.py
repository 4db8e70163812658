import numpy as np

import jtr_model

PULSE_SPAN = 24  # symbols each side of the pulse centre


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t) * np.cos(np.pi * rolloff * t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    limit = np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff)) if rolloff > 0 else 1.0
    return np.where(singular, limit, pulse / safe)


def random_qpsk(rng, count):
    return (1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count))


def pilot_row(word0, word1):
    return np.array([complex(re, im) for re, im in jtr_model.pilot_symbols(word0, word1)])


def random_pilot_words(rng):
    return [int(word) for word in rng.integers(0, 1 << 32, 4, dtype=np.uint64)]


def band_limited(symbols, positions, rolloff):
    """Sum of raised-cosine pulses, one per symbol, read at the given (fractional) positions."""
    positions = np.asarray(positions, dtype=float)
    nearest = np.rint(positions).astype(np.int64)
    total = np.zeros(len(positions), dtype=complex)
    for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = nearest + offset
        inside = (index >= 0) & (index < len(symbols))
        weight = raised_cosine(positions - index, rolloff)
        total += np.where(inside, symbols[np.clip(index, 0, len(symbols) - 1)] * weight, 0)
    return total


def quantize(values, limit=127):
    """Round to integers and clip to +-limit (127 keeps a rotation by 90 degrees exact)."""
    real = np.clip(np.rint(values.real), -limit, limit).astype(np.int64)
    imag = np.clip(np.rint(values.imag), -limit, limit).astype(np.int64)
    return real, imag


def pack_rows(x_real, x_imag, y_real, y_imag):
    samples = np.stack([x_real, x_imag, y_real, y_imag], axis=-1)
    return samples.reshape(-1, jtr_model.LANES, jtr_model.STREAMS)


def float_knot_sums(x, y, config):
    """R0 and R1 of a complex pilot row, in floating point."""
    r0 = 0.0
    r1 = 0.0
    words = ((config.pilot_x0, config.pilot_x1), (config.pilot_y0, config.pilot_y1))
    for signal, (word0, word1) in zip((x, y), words):
        pilots = jtr_model.pilot_symbols(word0, word1)
        s0, s1, correlation = jtr_model.polarization_sums(signal.real, signal.imag, pilots)
        r0 += s0[0] * correlation[0] + s0[1] * correlation[1]
        r1 += s1[0] * correlation[0] + s1[1] * correlation[1]
    return r0, r1


# GAIN CALIBRATION
def detector_slope(config, rolloff, step=1e-3):
    """dV / d(delta) of an isolated unit-amplitude pilot row sampled at n + delta.

    The symbols next to the pilot row are random data, so their expected
    contribution is zero and the row is taken alone.
    """
    values = []
    for delta in (-step, step):
        rows = []
        for word0, word1 in ((config.pilot_x0, config.pilot_x1), (config.pilot_y0, config.pilot_y1)):
            pilots = pilot_row(word0, word1)
            rows.append(band_limited(pilots, np.arange(jtr_model.LANES) + delta, rolloff))
        r0, r1 = float_knot_sums(rows[0], rows[1], config)
        values.append(320 * r0 - 31 * r1)
    return (values[1] - values[0]) / (2 * step)


def calibrated_gain(amplitude, config, rolloff):
    """GAIN that makes a small sampling offset delta come out as the knot -delta.

    V grows as amplitude^2 * slope * delta and K = V G / 2^32 in units of
    2^-12 symbol, so K = -4096 delta needs G = -2^44 / (amplitude^2 slope).
    """
    slope = detector_slope(config, rolloff)
    gain = int(round(-(2.0**44) / (amplitude**2 * slope)))
    if not -(1 << 15) <= gain < (1 << 15):
        raise ValueError(f"amplitude {amplitude} needs a gain of {gain}, outside 16 bits")
    return gain
