#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

import numpy as np

import jtr_model
import signals

ROOT = pathlib.Path(__file__).resolve().parent.parent
ROWS = jtr_model.BLOCK_ROWS
RESTART_GUARD = 2  # rows either side of a restart whose outputs must not be valid


# PACKAGE PARAMETERS
def package_parameters(path=ROOT / "rtl" / "jtr_pkg.sv"):
    text = pathlib.Path(path).read_text()
    values = {}
    for name in ("SPLINE_EVALS", "BUFFER_DELAY"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise ValueError(f"{name} not found in {path}")
        values[name] = int(match.group(1))
    return {"evals": values["SPLINE_EVALS"], "latency": values["BUFFER_DELAY"] + 15}


def load_cases(directory=ROOT / "tests" / "cases"):
    cases = {}
    for path in sorted(pathlib.Path(directory).glob("*.json")):
        case = json.loads(path.read_text())
        if case.get("kind") == "bench":
            cases[path.stem] = case
    return cases


# FRAMING SCHEDULE
def pilot_schedule(case):
    """Rows that carry pilot content, from each framing start up to the next one."""
    starts = case["starts"]
    rows = case["rows"]
    schedule = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else rows
        schedule.extend(range(start, end, ROWS))
    return schedule


def control(case, rng):
    rows = case["rows"]
    schedule = pilot_schedule(case)
    valid = np.ones(rows, dtype=bool)
    strobe = np.zeros(rows, dtype=bool)
    strobe[schedule] = True
    strobe[case.get("drop_strobe", [])] = False
    strobe[case.get("extra_strobe", [])] = True

    # Random gaps leave the pilot rows alone, so the case lists every one it takes out.
    fraction = case.get("valid_low_fraction", 0.0)
    if fraction:
        gaps = rng.random(rows) < fraction
        gaps[schedule] = False
        valid &= ~gaps
    valid[case.get("valid_low", [])] = False
    valid[case["starts"]] = True
    tail = case.get("tail_invalid_rows", 0)
    if tail:
        valid[rows - tail:] = False
    return valid, strobe, schedule


# PAYLOAD
def sampling_offset(case, symbols):
    trajectory = case.get("offset", {"kind": "none"})
    position = np.arange(symbols, dtype=float)
    kind = trajectory["kind"]
    if kind == "none":
        return np.zeros(symbols)
    if kind == "constant":
        return np.full(symbols, trajectory["symbols"])
    if kind == "sine":
        period = trajectory["period_rows"] * jtr_model.LANES
        return trajectory["symbols"] * np.sin(2 * np.pi * position / period)
    raise ValueError(f"unknown offset kind {kind}")


def pilot_words(case, rng):
    pilots = case.get("pilots", "random")
    if pilots == "random":
        return signals.random_pilot_words(rng)
    return [int(word, 0) if isinstance(word, str) else int(word) for word in pilots]


def qpsk_payload(case, rng, words, schedule):
    payload = case["payload"]
    rows = case["rows"]
    symbols = rows * jtr_model.LANES
    streams = []
    offsets = sampling_offset(case, symbols)
    positions = np.arange(symbols) + offsets
    carriers = case.get("carrier_deg", [0, 0])
    for pol in range(2):
        sequence = signals.random_qpsk(rng, symbols)
        pilots = signals.pilot_row(words[2 * pol], words[2 * pol + 1])
        for row in schedule:
            sequence[row * jtr_model.LANES:(row + 1) * jtr_model.LANES] = pilots
        wave = signals.band_limited(sequence, positions, payload["rolloff"])
        wave *= payload["amplitude"] * np.exp(1j * np.deg2rad(carriers[pol]))
        streams.extend(signals.quantize(wave))
    return signals.pack_rows(*streams)


def isolated_pilot_row(words, offset, amplitude, rolloff):
    streams = []
    for pol in range(2):
        pilots = signals.pilot_row(words[2 * pol], words[2 * pol + 1])
        wave = signals.band_limited(pilots, np.arange(jtr_model.LANES) + offset, rolloff) * amplitude
        streams.extend(signals.quantize(wave))
    return signals.pack_rows(*streams)[0]


def lane_tagged(rows):
    data = np.zeros((rows, jtr_model.LANES, jtr_model.STREAMS), dtype=np.int64)
    lane = np.arange(jtr_model.LANES)
    for row in range(rows):
        data[row, :, 0] = 4 * lane - 64
        data[row, :, 1] = 64 - 4 * lane
        data[row, :, 2] = 4 * (row % 32) - 64
        data[row, :, 3] = lane + 32
    return data


def payload_rows(case, rng, words, schedule):
    payload = case["payload"]
    rows = case["rows"]
    kind = payload["kind"]
    if kind == "qpsk":
        return qpsk_payload(case, rng, words, schedule)
    if kind == "uniform":
        data = rng.integers(-128, 128, (rows, jtr_model.LANES, jtr_model.STREAMS))
    elif kind == "lanes":
        data = lane_tagged(rows)
    else:
        raise ValueError(f"unknown payload kind {kind}")

    pilot = case.get("pilot_rows", {"kind": "payload"})
    if pilot["kind"] == "payload":
        return data
    if pilot["kind"] not in ("fixed", "alternate"):
        raise ValueError(f"unknown pilot row kind {pilot['kind']}")
    for index, row in enumerate(schedule):
        offset = pilot["symbols"]
        if pilot["kind"] == "alternate" and index % 2:
            offset = -offset
        data[row] = isolated_pilot_row(words, offset, pilot["amplitude"], pilot["rolloff"])
    return data


# GAIN
def fitted_gain(case, data, accepted, config):
    """GAIN from the case: a number, the amplitude calibration, or a fit to a knot target."""
    setting = case["gain"]
    if isinstance(setting, int):
        return setting
    if setting == "calibrated":
        payload = case["payload"]
        return signals.calibrated_gain(payload["amplitude"], config, payload["rolloff"])

    w_values = [jtr_model.estimate(data[row], config).w for row in accepted]
    if "knot" in setting:
        target = round(setting["knot"] * 4096)
        if len(set(w_values)) != 1:
            raise ValueError("an exact knot needs identical pilot rows")
        w = w_values[0]
        gain = round(target * 65536 / w)
        if (w * gain + (1 << 15)) >> 16 != target:
            raise ValueError(f"no gain gives the knot {target} from W = {w}")
        return gain
    if "mean_abs_knot" in setting:
        return int(round(setting["mean_abs_knot"] * 4096 * 65536 / np.mean(np.abs(w_values))))
    raise ValueError(f"unknown gain {setting}")


# CASE
def build(case, evals=None, latency=None):
    parameters = package_parameters()
    rng = np.random.default_rng(case["seed"])
    valid, strobe, schedule = control(case, rng)
    words = pilot_words(case, rng)
    config = jtr_model.Config(0, *words, evals=evals or parameters["evals"], latency=latency or parameters["latency"])
    data = payload_rows(case, rng, words, schedule)
    accepted = [row for row in schedule if valid[row] and strobe[row]]
    config.gain = fitted_gain(case, data, accepted, config)
    if not -(1 << 15) <= config.gain < (1 << 15):
        raise ValueError(f"gain {config.gain} is outside 16 bits")
    return data, valid, strobe, config


def check(name, case, result, valid, config):
    """Hold the case to the rules that keep its vectors independent of unspecified timing."""
    problems = []
    rows = len(valid)
    outputs = result.valid_outputs
    if not result.checkable[outputs].all():
        problems.append("a valid output needs a row outside the case")

    starts = [epoch.start for epoch in result.epochs]
    for start in starts[1:]:
        for row in range(start - config.latency - RESTART_GUARD, start - config.latency + RESTART_GUARD + 1):
            if 0 <= row < rows and valid[row]:
                problems.append(f"row {row} leaves within {RESTART_GUARD} cycles of the restart at {start}")
    if (result.restart_count or case.get("disable_at_end")) and result.clamp != result.clamp_any_segment:
        problems.append("the clamp bit depends on when a restart or the disable drops a segment")

    if starts and not case.get("disable_at_end") and (rows - starts[-1]) % ROWS:
        problems.append("the case must end on the last row of a block")

    expect = case.get("expect", {})
    status = {
        "restart": result.restart_count,
        "missing": result.missing_count,
        "invalid": result.invalid_count,
        "clamp": result.clamp,
    }
    for key, value in expect.items():
        if key == "mu_sweep":
            continue
        if status[key] != value:
            problems.append(f"{key} is {status[key]}, the case expects {value}")

    # The last block of a case has no later pilot row, so its segment is flat.
    if expect.get("mu_sweep"):
        for epoch in result.epochs:
            for block in range(len(epoch.blocks)):
                first = epoch.start + ROWS * block
                if first + 2 * ROWS > rows:
                    break
                mu = result.mu[first:first + ROWS]
                if mu.min() != 0 or mu.max() != jtr_model.MU_MAX:
                    problems.append(f"mu spans {mu.min()} to {mu.max()} in the block at row {first}")
    for entry in case.get("hand_values", []):
        samples = [int(sample) for sample in result.out_data[entry["row"], entry["lane"]]]
        if not result.out_valid[entry["row"]] or samples != entry["samples"]:
            problems.append(f"row {entry['row']} lane {entry['lane']} gives {samples}, not {entry['samples']}")
    if problems:
        raise ValueError(f"{name}: " + "; ".join(problems))


# HEX FILES
def pack_data(row):
    return int.from_bytes((np.asarray(row, dtype=np.int64).reshape(-1) & 0xFF).astype(np.uint8).tobytes(), "little")


def header(name):
    return f"// Generated by model/make_vectors.py from tests/cases/{name}.json; do not edit.\n"


def vector_files(name, case, evals=None):
    data, valid, strobe, config = build(case, evals)
    result = jtr_model.run(data, valid, strobe, config, disable_at_end=case.get("disable_at_end", False))
    check(name, case, result, valid, config)

    lines_in = [header(name)]
    for row in range(len(valid)):
        word = (int(strobe[row]) << 1025) | (int(valid[row]) << 1024) | pack_data(data[row])
        lines_in.append(f"{word:0257x}\n")

    lines_out = [header(name)]
    for row in result.valid_outputs:
        word = (int(result.out_strobe[row]) << 1024) | pack_data(result.out_data[row])
        lines_out.append(f"{word:0257x}\n")

    words = [
        len(valid),
        len(result.valid_outputs),
        config.gain & 0xFFFFFFFF,
        config.pilot_x0,
        config.pilot_x1,
        config.pilot_y0,
        config.pilot_y1,
        result.sticky,
        result.restart_count,
        result.missing_count,
        result.invalid_count,
        config.latency,
        result.first_strobe,
    ]
    lines_cfg = [header(name)] + [f"{word:08x}\n" for word in words]

    files = {
        f"{name}.in.hex": "".join(lines_in),
        f"{name}.out.hex": "".join(lines_out),
        f"{name}.cfg.hex": "".join(lines_cfg),
    }
    return files, result, config, valid


def summary(name, result, config, valid):
    knots = [[block.knot for block in epoch.blocks if block.row < len(valid)] for epoch in result.epochs]
    framed = result.mu[result.mu >= 0]
    return (
        f"{name}: {len(valid)} rows, {int(valid.sum())} valid, {len(result.valid_outputs)} outputs, "
        f"gain {config.gain}, status {result.sticky:04b} counts "
        f"{result.restart_count}/{result.missing_count}/{result.invalid_count}, "
        f"mu {framed.min()}..{framed.max()}, knots {knots}"
    )


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors from the case descriptions.")
    parser.add_argument("--cases", default=ROOT / "tests" / "cases", type=pathlib.Path)
    parser.add_argument("--out", default=ROOT / "tb" / "vectors", type=pathlib.Path)
    parser.add_argument("--evals", type=int, help="SPLINE_EVALS, by default from rtl/jtr_pkg.sv")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    arguments = parser.parse_args()

    cases = load_cases(arguments.cases)
    names = arguments.names or sorted(cases)
    stale = []
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in names:
        files, result, config, valid = vector_files(name, cases[name], arguments.evals)
        print(summary(name, result, config, valid))
        for file_name, text in files.items():
            path = arguments.out / file_name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(file_name)
            else:
                path.write_text(text)
    if stale:
        print("stale: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
