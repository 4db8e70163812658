#!/usr/bin/env python3
import argparse
import copy
import itertools
import json
import sys

import numpy as np

import jtr_model
import make_vectors

BASE_CASE = {
    "kind": "bench",
    "seed": 12,
    "rows": 168,
    "starts": [40],
    "tail_invalid_rows": 2,
    "pilots": "random",
    "payload": {"kind": "qpsk", "amplitude": 48, "rolloff": 0.2},
    "offset": {"kind": "sine", "symbols": 0.3, "period_rows": 160},
    "gain": 0,
    "expect": {"restart": 0, "missing": 0, "invalid": 0, "clamp": True},
}


# KNOTS BY GAIN
# The framing and every pilot row's W do not depend on GAIN, so one model run gives them, and each gain then
# only rescales the knots. A block without a pilot row repeats the knot before it, as the model's framing does.
def block_weights(case):
    data, valid, strobe, config = make_vectors.build(case)
    result = jtr_model.run(data, valid, strobe, config)
    epochs = []
    for epoch in result.epochs:
        weights = [block.estimate.w if block.kind == "pilot" else None for block in epoch.blocks]
        firsts = [epoch.start + jtr_model.BLOCK_ROWS * index for index in range(len(epoch.blocks))]
        epochs.append((weights, firsts))
    return epochs, len(valid), config.evals


def knots_for(weights, gain):
    knots = []
    for weight in weights:
        if weight is None:
            knots.append(knots[-1])
        else:
            knot = (weight * gain + (1 << 15)) >> 16
            knots.append(jtr_model.saturate(knot, jtr_model.KNOT_MIN, jtr_model.KNOT_MAX))
    return knots


def clamped_slices(epochs, rows, evals, gain, cache):
    """Slices that clamp in any segment of the case at this GAIN, or None where a word overflows."""
    slices = set()
    for weights, firsts in epochs:
        knots = knots_for(weights, gain)
        last = len(knots) - 1
        for block, first in enumerate(firsts):
            if first >= rows:
                break
            around = tuple(knots[jtr_model.saturate(block + offset, 0, last)] for offset in (-1, 0, 1, 2))
            if around not in cache:
                try:
                    coefficients = jtr_model.spline_coefficients(*around)
                    _, clamped = jtr_model.fractional_delay(jtr_model.segment_g0(coefficients, evals))
                    cache[around] = {int(lane) // jtr_model.SLICE_LANES for lane in np.flatnonzero(clamped.any(axis=0))}
                except OverflowError:
                    cache[around] = None
            if cache[around] is None:
                return None
            slices |= cache[around]
    return slices


# SEARCH
# Each trajectory is swept from the smallest GAIN of either sign that clamps anywhere outward, over the given
# number of steps. A case is kept where the only slice that clamps is the wanted one.
def search(periods, amplitudes, starts, seeds, wanted, steps):
    for period, amplitude, start, seed in itertools.product(periods, amplitudes, starts, seeds):
        case = copy.deepcopy(BASE_CASE)
        case["seed"] = seed
        case["starts"] = [start]
        case["rows"] = start + 4 * jtr_model.BLOCK_ROWS
        case["offset"] = {"kind": "sine", "symbols": amplitude, "period_rows": period}
        epochs, rows, evals = block_weights(case)
        cache = {}
        for sign in (1, -1):
            first = None
            for magnitude in range(256, 32768, 64):
                slices = clamped_slices(epochs, rows, evals, sign * magnitude, cache)
                if slices:
                    first = max(256, magnitude - 64)
                    break
            if first is None:
                continue
            for magnitude in range(first, min(first + steps, 32768)):
                slices = clamped_slices(epochs, rows, evals, sign * magnitude, cache)
                if slices is None:
                    break
                if slices == {wanted}:
                    case["gain"] = sign * magnitude
                    yield case


def main():
    parser = argparse.ArgumentParser(description="Search sine trajectories and GAIN for a case that clamps in one slice.")
    parser.add_argument("--slice", type=int, default=4)
    parser.add_argument("--periods", default="96:240:8", help="first:last:step of period_rows")
    parser.add_argument("--amplitudes", default="0.3")
    parser.add_argument("--starts", default="40")
    parser.add_argument("--seeds", default="12")
    parser.add_argument("--steps", type=int, default=400, help="GAIN values tried past the first clamp")
    arguments = parser.parse_args()

    first, last, step = (int(part) for part in arguments.periods.split(":"))
    periods = range(first, last + 1, step)
    amplitudes = [float(part) for part in arguments.amplitudes.split(",")]
    starts = [int(part) for part in arguments.starts.split(",")]
    seeds = [int(part) for part in arguments.seeds.split(",")]

    for case in search(periods, amplitudes, starts, seeds, arguments.slice, arguments.steps):
        try:
            make_vectors.check("search", case, *run_case(case))
        except ValueError as problem:
            print(f"rejected: {problem}", file=sys.stderr)
            continue
        print(json.dumps(case))
        return 0
    print("no case found", file=sys.stderr)
    return 1


def run_case(case):
    data, valid, strobe, config = make_vectors.build(case)
    result = jtr_model.run(data, valid, strobe, config)
    return result, valid, config


if __name__ == "__main__":
    sys.exit(main())
