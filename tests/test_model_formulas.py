import itertools
import json
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import jtr_model  # noqa: E402

CASES = json.loads((ROOT / "tests" / "cases" / "formula_checks.json").read_text())


def polarization(spec, word0, word1):
    kind, *values = spec.split()
    n = np.arange(jtr_model.LANES)
    if kind == "constant":
        return np.full(32, int(values[0])), np.full(32, int(values[1]))
    if kind == "pilots":
        pilots = np.array(jtr_model.pilot_symbols(word0, word1))
        return int(values[0]) * pilots[:, 0], int(values[0]) * pilots[:, 1]
    if kind == "ramp":
        return int(values[0]) * n, int(values[0]) * n
    if kind == "step":
        return 40 + int(values[0]) * (n >= 20), np.full(32, 40)
    raise ValueError(spec)


def pilot_row(case):
    x0, x1, y0, y1 = case["pilots"]
    xi, xq = polarization(case["x"], x0, x1)
    yi, yq = polarization(case["y"], y0, y1)
    return np.stack([xi, xq, yi, yq], axis=-1)


# FARROW
@pytest.mark.parametrize("case", CASES["farrow"], ids=lambda case: case["note"])
def test_farrow(case):
    a, b, c, d = case["taps"]
    assert int(jtr_model.farrow(a, b, c, d, case["v"])) == case["out"]


def test_farrow_zero_delay_returns_tap():
    taps = np.random.default_rng(0).integers(-128, 128, (4, 1000))
    assert (jtr_model.farrow(*taps, 0) == taps[2]).all()


# DETECTOR AND KNOT
@pytest.mark.parametrize("case", CASES["detector"], ids=lambda case: case["note"])
def test_detector(case):
    config = jtr_model.Config(case.get("gain", 0), *case["pilots"])
    result = jtr_model.estimate(pilot_row(case), config)
    assert (result.r0, result.r1) == (case["r0"], case["r1"])
    for field in ("v", "w", "knot"):
        if field in case:
            assert getattr(result, field) == case[field]


@pytest.mark.parametrize("case", CASES["knot"], ids=lambda case: f"{case['r0']}-{case['r1']}-{case['gain']}")
def test_knot(case):
    result = jtr_model.knot_from_sums(case["r0"], case["r1"], case["gain"])
    assert (result.w, result.knot) == (case["w"], case["knot"])


def test_pilot_bits():
    pilots = jtr_model.pilot_symbols(0b1001, 0x80000000)
    assert pilots[0] == (-1, 1)
    assert pilots[1] == (1, -1)
    assert pilots[2] == (1, 1)
    assert pilots[31] == (1, -1)


# SPLINE
@pytest.mark.parametrize("case", CASES["spline"], ids=lambda case: str(case["knots"]))
def test_spline(case):
    coefficients = jtr_model.spline_coefficients(*case["knots"])
    assert list(coefficients) == case["coefficients"]
    assert [jtr_model.spline_value(coefficients, t) for t in case["t"]] == case["g0"]


def test_spline_passes_through_knots():
    rng = np.random.default_rng(1)
    for knots in rng.integers(-8192, 8192, (200, 4)):
        coefficients = jtr_model.spline_coefficients(*(int(k) for k in knots))
        assert jtr_model.spline_value(coefficients, 0) == 2 * knots[1]
        assert abs(jtr_model.spline_value(coefficients, 1024) - 2 * knots[2]) <= 2


@pytest.mark.parametrize("case", CASES["mu"], ids=lambda case: str(case["g0"]))
def test_mu(case):
    mu, clamped = jtr_model.fractional_delay(case["g0"])
    assert (int(mu), bool(clamped)) == (case["mu"], case["clamped"])


@pytest.mark.parametrize("evals", [1, 2, 3, 4])
def test_evaluated_lanes(evals):
    assert jtr_model.evaluated_lanes(evals) == CASES["evaluated_lanes"][str(evals)]


@pytest.mark.parametrize("case", CASES["stepping"], ids=lambda case: case["note"])
def test_stepping(case):
    coefficients = jtr_model.spline_coefficients(*case["knots"])
    g0 = jtr_model.segment_g0(coefficients, case["evals"])
    assert [int(g0[case["row"], lane]) for lane in case["lanes"]] == case["g0"]


def test_four_evaluations_match_the_spline():
    coefficients = jtr_model.spline_coefficients(-300, 1200, -800, 2500)
    g0 = jtr_model.segment_g0(coefficients, 4)
    t = np.arange(1024).reshape(32, 32)
    assert (g0 == jtr_model.spline_value(tuple(np.int64(c) for c in coefficients), t)).all()


@pytest.mark.parametrize("evals", [1, 2, 3])
def test_stepping_error_bound(evals):
    """Knots within one symbol of each other: stepped lanes move mu by at most one step."""
    rng = np.random.default_rng(evals)
    worst = 0
    for _ in range(300):
        centre = int(rng.integers(-2048, 2048))
        knots = [int(k) for k in centre + rng.integers(-2048, 2049, 4)]
        coefficients = jtr_model.spline_coefficients(*knots)
        exact, _ = jtr_model.fractional_delay(jtr_model.segment_g0(coefficients, 4))
        stepped, _ = jtr_model.fractional_delay(jtr_model.segment_g0(coefficients, evals))
        worst = max(worst, int(np.abs(stepped - exact).max()))
    assert worst <= 1


# WORD WIDTHS
def test_detector_words_fit():
    rng = np.random.default_rng(5)
    config = jtr_model.Config(32767, *(int(word) for word in rng.integers(0, 1 << 32, 4, dtype=np.uint64)))
    for _ in range(300):
        row = rng.choice([-128, 127], (32, 4))
        jtr_model.estimate(row, config)
    row = np.tile([[127, 127, 127, 127], [-128, -128, -128, -128]], (16, 1))
    jtr_model.estimate(row, jtr_model.Config(-32768))


def test_spline_words_fit():
    t = np.arange(1024)
    for knots in itertools.product([-8192, 8191], repeat=4):
        coefficients = jtr_model.spline_coefficients(*knots)
        jtr_model.spline_value(tuple(np.int64(c) for c in coefficients), t)


def test_farrow_words_fit():
    v = np.arange(-128, 128)
    for taps in itertools.product([-128, 127], repeat=4):
        jtr_model.farrow(*taps, v)
    taps = np.random.default_rng(6).integers(-128, 128, (4, 100000))
    jtr_model.farrow(*taps, np.random.default_rng(7).integers(-128, 128, 100000))
