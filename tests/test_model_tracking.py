import functools
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import jtr_model  # noqa: E402
import signals  # noqa: E402

AMPLITUDE = 48
ROLLOFF = 0.2
BLOCKS = 10
PRE_ROWS = 2


def sine_offset(symbols, amplitude=0.25, period_rows=160):
    return amplitude * np.sin(2 * np.pi * np.arange(symbols) / (period_rows * 32))


@functools.lru_cache(maxsize=None)
def tracking_run(carrier_x=0, carrier_y=0, seed=11):
    rng = np.random.default_rng(seed)
    words = signals.random_pilot_words(rng)
    config = jtr_model.Config(0, *words)
    config.gain = signals.calibrated_gain(AMPLITUDE, config, ROLLOFF)

    rows = PRE_ROWS + 32 * BLOCKS
    symbols = 32 * rows
    pilot_rows = list(range(PRE_ROWS, PRE_ROWS + 32 * BLOCKS, 32))
    offset = sine_offset(symbols)

    # SIGNAL
    streams = []
    ideal = []
    for pol, carrier in enumerate((carrier_x, carrier_y)):
        sequence = signals.random_qpsk(rng, symbols)
        for row in pilot_rows:
            sequence[32 * row:32 * row + 32] = signals.pilot_row(words[2 * pol], words[2 * pol + 1])
        rotation = AMPLITUDE * np.exp(1j * np.deg2rad(carrier))
        wave = signals.band_limited(sequence, np.arange(symbols) + offset, ROLLOFF) * rotation
        streams.extend(signals.quantize(wave))
        ideal.extend([(sequence * rotation).real, (sequence * rotation).imag])
    data = signals.pack_rows(*streams)
    ideal = np.stack(ideal, axis=-1).reshape(rows, 32, 4)

    valid = np.ones(rows, dtype=bool)
    valid[-2:] = False
    strobe = np.zeros(rows, dtype=bool)
    strobe[pilot_rows] = True
    result = jtr_model.run(data, valid, strobe, config)

    # GENIE: THE SAME FARROW WITH THE TRUE DELAY
    flat = data.reshape(-1, 4)
    padded = np.concatenate([np.zeros((2, 4), dtype=np.int64), flat, np.zeros((1, 4), dtype=np.int64)])
    v = np.clip(np.floor(-offset * 256 + 0.5), -128, 127).astype(np.int64)[:, None]
    n = np.arange(symbols) + 2
    genie = jtr_model.farrow(padded[n - 2], padded[n - 1], padded[n], padded[n + 1], v).reshape(rows, 32, 4)

    outputs = result.valid_outputs
    knots = np.array([block.knot for block in result.epochs[0].blocks[:BLOCKS]]) / 4096
    truth = -offset[32 * np.array(pilot_rows)]

    # The first and last blocks lack a true neighbour knot, so tau is judged inside.
    inside = np.arange(pilot_rows[1], pilot_rows[-1])
    tau = (result.mu[inside] - 128) / 256

    def rms(values):
        return float(np.sqrt(np.mean((values - ideal[outputs]) ** 2)))

    return {
        "config": config,
        "knots": knots,
        "knot_error": float(np.sqrt(np.mean((knots - truth) ** 2))),
        "tau_error": float(np.sqrt(np.mean((tau + offset.reshape(rows, 32)[inside]) ** 2))),
        "before": rms(data[outputs]),
        "after": rms(result.out_data[outputs]),
        "genie": rms(genie[outputs]),
        "result": result,
    }


# TRACKING
def test_tracks_a_sinusoidal_offset():
    run = tracking_run()
    print(
        f"\ngain {run['config'].gain}: knot error {run['knot_error']:.4f} symbol rms, "
        f"tau error {run['tau_error']:.4f} symbol rms in blocks 1 to 8; error against the ideal samples "
        f"{run['before']:.2f} LSB rms before, {run['after']:.2f} after, {run['genie']:.2f} with the true delay"
    )
    assert run["result"].sticky == 0
    assert run["knot_error"] < 0.03
    assert run["tau_error"] < 0.04
    assert run["after"] < 0.75 * run["before"]
    assert run["after"] < run["genie"] + 0.5


def test_calibration_holds_a_small_offset():
    """A constant offset of 0.05 symbol must come back as a knot of -0.05 within 5%."""
    rng = np.random.default_rng(3)
    words = signals.random_pilot_words(rng)
    config = jtr_model.Config(0, *words)
    config.gain = signals.calibrated_gain(AMPLITUDE, config, ROLLOFF)
    knots = []
    for pol_offset in (0.05, -0.05):
        rows = []
        for pol in range(2):
            pilots = signals.pilot_row(words[2 * pol], words[2 * pol + 1])
            wave = signals.band_limited(pilots, np.arange(32) + pol_offset, ROLLOFF) * AMPLITUDE
            rows.extend(signals.quantize(wave))
        knots.append(jtr_model.estimate(signals.pack_rows(*rows)[0], config).knot / 4096)
    assert knots[0] == pytest.approx(-0.05, rel=0.05)
    assert knots[1] == pytest.approx(0.05, rel=0.05)


# CARRIER PHASE
@pytest.mark.parametrize("carriers", [(90, 90), (180, 180), (270, 270), (0, 180), (90, 270)])
def test_right_angle_carriers_leave_knots_unchanged(carriers):
    assert (tracking_run(*carriers)["knots"] == tracking_run()["knots"]).all()


@pytest.mark.parametrize("carriers", [(90, 200), (37, 251), (200, 20)])
def test_any_carrier_keeps_the_knots(carriers):
    reference = tracking_run()["knots"]
    knots = tracking_run(*carriers)["knots"]
    assert (np.sign(knots) == np.sign(reference)).all()
    assert np.abs(knots - reference).max() < 0.01 + 0.05 * np.abs(reference).max()
    assert tracking_run(*carriers)["knot_error"] < 0.03


# INTERPOLATION ERROR
@functools.lru_cache(maxsize=None)
def interpolation_errors(symbols=4096, seed=21):
    rng = np.random.default_rng(seed)
    sequence = signals.random_qpsk(rng, symbols)
    n = np.arange(symbols)
    samples = np.rint((signals.band_limited(sequence, n, ROLLOFF) * AMPLITUDE).real).astype(np.int64)
    k = np.arange(64, symbols - 64)
    a, b, c, d = (samples[k + offset] for offset in (-2, -1, 0, 1))
    table = {}
    for v in range(-128, 128):
        exact = (signals.band_limited(sequence, k + v / 256, ROLLOFF) * AMPLITUDE).real
        out = jtr_model.farrow(a, b, c, d, v)
        x = v / 256
        k3 = (d - a + 3 * (b - c)) / 6
        k2 = (d + b) / 2 - c
        k1 = (d - b) / 2 - k3
        lagrange = c + x * (k1 + x * (k2 + x * k3))
        table[v] = (
            float(np.sqrt(np.mean((out - exact) ** 2))),
            float(np.abs(out - exact).max()),
            float(np.abs(out - lagrange).max()),
        )
    return table


def test_fixed_point_adds_at_most_one_lsb():
    assert max(entry[2] for entry in interpolation_errors().values()) <= 1.0


def test_interpolation_error_over_v():
    table = interpolation_errors()
    print("\nv, rms and max error against exact resampling (LSB), amplitude 48, rolloff 0.2")
    for v in (-128, -96, -64, -32, -16, 0, 16, 32, 64, 96, 127):
        print(f"{v:5d} {table[v][0]:7.2f} {table[v][1]:7.2f}")
    assert table[0][1] <= 0.5
    rising = [table[v][0] for v in (0, 16, 32, 48, 64, 80, 96, 112, 127)]
    falling = [table[v][0] for v in (0, -16, -32, -48, -64, -80, -96, -112, -128)]
    assert np.all(np.diff(rising) > 0)
    assert np.all(np.diff(falling[:7]) > 0)
    assert table[127][0] > table[-128][0]
    assert table[127][0] < 0.55 * AMPLITUDE
    assert table[-128][0] < 0.30 * AMPLITUDE
