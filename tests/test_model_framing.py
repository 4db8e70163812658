import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import jtr_model  # noqa: E402

LATENCY = jtr_model.LATENCY
CONFIG = jtr_model.Config(gain=1000)


def ramp_row(scale):
    """Pilot row whose knot grows with scale (pilots all 1 + j, X = scale (n + j n))."""
    row = np.zeros((32, 4), dtype=np.int64)
    row[:, 0] = scale * np.arange(32)
    row[:, 1] = scale * np.arange(32)
    return row


def stream(rows, seed=0):
    """Random payload with a pilot row every 32 rows from row 2, each with its own knot."""
    data = np.random.default_rng(seed).integers(-128, 128, (rows, 32, 4))
    valid = np.ones(rows, dtype=bool)
    strobe = np.zeros(rows, dtype=bool)
    for index, row in enumerate(range(2, rows, 32)):
        data[row] = ramp_row(1 + index % 4)
        strobe[row] = True
    valid[-2:] = False
    return data, valid, strobe


def restart_at(strobe, row):
    """Strobe at row and then every 32 rows, as a source that has moved its framing."""
    strobe[row:] = False
    strobe[row::32] = True


def knots_of(result, epoch=0):
    return [(block.kind, block.knot) for block in result.epochs[epoch].blocks]


def test_ramp_rows_give_distinct_knots():
    knots = [jtr_model.estimate(ramp_row(scale), CONFIG).knot for scale in (1, 2, 3, 4)]
    assert knots[0] == 5
    assert len(set(knots)) == 4


# NORMAL FRAMING
def test_framing_start_and_outputs():
    data, valid, strobe = stream(200)
    result = jtr_model.run(data, valid, strobe, CONFIG)
    assert result.first_strobe == 2
    assert list(result.valid_outputs) == list(range(2, 198))
    assert list(np.flatnonzero(result.out_strobe)) == [2, 34, 66, 98, 130, 162, 194]
    assert result.sticky == 0


def test_strobe_without_valid_is_no_framing_start():
    data, valid, strobe = stream(200)
    valid[2] = False
    strobe[1] = True
    valid[1] = False
    result = jtr_model.run(data, valid, strobe, CONFIG)
    assert result.first_strobe == 34
    assert result.valid_outputs[0] == 34
    assert result.sticky == 0


def test_first_segment_copies_knot_zero():
    data, valid, strobe = stream(200)
    result = jtr_model.run(data, valid, strobe, CONFIG)
    k = [block.knot for block in result.epochs[0].blocks]
    coefficients = jtr_model.spline_coefficients(k[0], k[0], k[1], k[2])
    mu, _ = jtr_model.fractional_delay(jtr_model.segment_g0(coefficients, 4))
    assert (result.mu[2:34] == mu).all()


def test_idle_after_the_case_repeats_the_last_knot():
    data, valid, strobe = stream(200)
    result = jtr_model.run(data, valid, strobe, CONFIG)
    blocks = result.epochs[0].blocks
    last = [block for block in blocks if block.row >= 200]
    assert last and all(block.kind == "invalid" and block.knot == blocks[6].knot for block in last)
    assert result.invalid_count == 0


# MISSING AND INVALID PILOTS
def test_missing_strobe_repeats_the_knot():
    data, valid, strobe = stream(200)
    strobe[66] = False
    result = jtr_model.run(data, valid, strobe, CONFIG)
    kinds = knots_of(result)
    assert kinds[2] == ("missing", kinds[1][1])
    assert kinds[2][1] != jtr_model.estimate(data[66], CONFIG).knot
    assert result.out_valid[66] and not result.out_strobe[66]
    assert (result.missing_count, result.invalid_count, result.restart_count) == (1, 0, 0)
    assert result.sticky == 0b0010


@pytest.mark.parametrize("strobe_high", [True, False])
def test_pilot_row_without_valid(strobe_high):
    data, valid, strobe = stream(200)
    valid[98] = False
    strobe[98] = strobe_high
    result = jtr_model.run(data, valid, strobe, CONFIG)
    kinds = knots_of(result)
    assert kinds[3] == ("invalid", kinds[2][1])
    assert not result.out_valid[98]
    assert (result.missing_count, result.invalid_count, result.restart_count) == (0, 1, 0)
    assert result.sticky == 0b0100


def test_strobe_without_valid_at_another_phase_has_no_effect():
    data, valid, strobe = stream(200)
    reference = jtr_model.run(data, valid, strobe, CONFIG)
    valid[80] = False
    strobe[80] = True
    result = jtr_model.run(data, valid, strobe, CONFIG)
    assert result.sticky == 0
    expected = reference.out_valid.copy()
    expected[80] = False
    assert (result.out_valid == expected).all()
    rows = result.valid_outputs
    assert (result.out_data[rows] == reference.out_data[rows]).all()


# RESTARTS
def test_restart_discards_older_work():
    data, valid, strobe = stream(300)
    restart_at(strobe, 150)
    result = jtr_model.run(data, valid, strobe, CONFIG)
    assert result.restart_count == 1 and result.sticky == 0b0001
    assert [epoch.start for epoch in result.epochs] == [2, 150]
    outputs = set(result.valid_outputs)
    assert all(row in outputs for row in range(2, 150 - LATENCY))
    assert not any(row in outputs for row in range(150 - LATENCY, 150))
    assert result.out_strobe[150]
    assert [block.row for block in result.epochs[1].blocks][:3] == [150, 182, 214]


def test_restart_works_as_a_fresh_start():
    data, valid, strobe = stream(300)
    strobe[:] = False
    strobe[[2, 34, 66, 98, 130, 150, 182, 214, 246, 278]] = True
    for row in (150, 182, 214, 246, 278):
        data[row] = ramp_row(1 + row % 4)
    restarted = jtr_model.run(data, valid, strobe, CONFIG)

    fresh_strobe = strobe.copy()
    fresh_strobe[:150] = False
    fresh = jtr_model.run(data, valid, fresh_strobe, CONFIG)
    rows = np.arange(150, 298)
    assert restarted.out_valid[rows].all() and fresh.out_valid[rows].all()
    assert (restarted.out_data[rows] == fresh.out_data[rows]).all()


@pytest.mark.parametrize("gap", [1, 2, 3])
def test_counted_strobe_shortly_after_another(gap):
    data, valid, strobe = stream(300)
    restart_at(strobe, 66 + gap)
    strobe[66] = True
    result = jtr_model.run(data, valid, strobe, CONFIG)
    assert result.restart_count == 1
    assert result.epochs[1].start == 66 + gap
    assert not result.out_strobe[66]
    assert result.out_strobe[66 + gap]


def test_counters_count_every_event():
    data, valid, strobe = stream(330)
    strobe[34] = False
    valid[66] = False
    strobe[130] = False
    valid[162] = False
    result = jtr_model.run(data, valid, strobe, CONFIG)
    assert (result.restart_count, result.missing_count, result.invalid_count) == (0, 2, 2)
    assert result.sticky == 0b0110


# CLAMP
def test_clamp_counts_only_loaded_segments():
    data, valid, strobe = stream(200)
    config = jtr_model.Config(gain=32767)
    result = jtr_model.run(data, valid, strobe, config)
    assert any(block.knot > 2048 for block in result.epochs[0].blocks)
    assert result.clamp and result.sticky & 0b1000

    quiet = jtr_model.run(data, valid, strobe, CONFIG)
    assert not quiet.clamp


def test_clamp_from_rows_without_valid():
    """The slices evaluate every row of a segment, so a clamp in a row without valid counts."""
    data, valid, strobe = stream(200)
    valid[2:40] = True
    config = jtr_model.Config(gain=32767)
    for row in range(40, 200):
        if row not in (66, 98, 130, 162, 194):
            valid[row] = False
    result = jtr_model.run(data, valid, strobe, config)
    assert result.clamp


# DISABLE
def test_disable_drops_rows_in_flight():
    data, valid, strobe = stream(109)
    valid[-2:] = True
    result = jtr_model.run(data, valid, strobe, CONFIG, disable_at_end=True)
    assert len(result.valid_outputs) == 0
    assert result.sticky == 0
