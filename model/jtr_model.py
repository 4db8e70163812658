import dataclasses

import numpy as np

# FORMATS
LANES = 32
SLICE_LANES = 4
BLOCK_ROWS = 32
STREAMS = 4  # X I, X Q, Y I, Y Q
SAMPLE_MIN = -128
SAMPLE_MAX = 127
KNOT_MIN = -8192
KNOT_MAX = 8191
MU_MAX = 255
COUNT_MAX = 0xFFFF

# PIPELINE
LATENCY = 111  # BUFFER_DELAY + 15
LOAD_TO_OUTPUT = 17  # coef_load of a segment to the output of its first row


@dataclasses.dataclass
class Config:
    gain: int = 0
    pilot_x0: int = 0
    pilot_x1: int = 0
    pilot_y0: int = 0
    pilot_y1: int = 0
    evals: int = 4
    latency: int = LATENCY


@dataclasses.dataclass
class Estimate:
    r0: int
    r1: int
    v: int
    w: int
    knot: int


@dataclasses.dataclass
class Block:
    row: int  # input cycle of the pilot phase
    kind: str  # pilot, missing or invalid
    knot: int
    estimate: Estimate | None = None


@dataclasses.dataclass
class Epoch:
    start: int
    end: int | None  # next framing start or the disable, None while framing goes on
    blocks: list


@dataclasses.dataclass
class Result:
    out_valid: np.ndarray
    out_strobe: np.ndarray
    out_data: np.ndarray
    checkable: np.ndarray
    mu: np.ndarray  # per row and lane, only where a row was framed
    epochs: list
    restart_count: int
    missing_count: int
    invalid_count: int
    clamp: bool
    clamp_any_segment: bool
    first_strobe: int | None

    @property
    def sticky(self):
        bits = 0
        bits |= 1 if self.restart_count else 0
        bits |= 2 if self.missing_count else 0
        bits |= 4 if self.invalid_count else 0
        bits |= 8 if self.clamp else 0
        return bits

    @property
    def valid_outputs(self):
        return np.flatnonzero(self.out_valid)


def saturate(value, low, high):
    return max(low, min(high, value))


def check_width(value, bits, name):
    """Raise where a value leaves the signed word that the specification gives it."""
    limit = 1 << (bits - 1)
    if np.any(np.asarray(value) < -limit) or np.any(np.asarray(value) >= limit):
        raise OverflowError(f"{name} does not fit {bits} bits")


# PILOTS
def pilot_symbols(word0, word1):
    pilots = []
    for n in range(LANES):
        word = word0 if n < 16 else word1
        bit = 2 * (n % 16)
        real = 1 - 2 * ((word >> bit) & 1)
        imag = 1 - 2 * ((word >> (bit + 1)) & 1)
        pilots.append((real, imag))
    return pilots


def times_conjugate(xi, xq, pilot):
    real, imag = pilot
    return xi * real + xq * imag, xq * real - xi * imag


# DETECTOR
def polarization_sums(xi, xq, pilots):
    """Return S0, S1 and c of one polarization as (real, imag) pairs.

    Works on integers and on floats alike, so the gain calibration can use it.
    """
    s0 = [0, 0]
    s1 = [0, 0]
    correlation = [0, 0]
    for n in range(LANES):
        here = times_conjugate(xi[n], xq[n], pilots[n])
        correlation[0] += here[0]
        correlation[1] += here[1]
        if n == 0:
            continue
        forward = times_conjugate(xi[n], xq[n], pilots[n - 1])
        backward = times_conjugate(xi[n - 1], xq[n - 1], pilots[n])
        z_real = forward[0] - backward[0]
        z_imag = forward[1] - backward[1]
        weight = 2 * n - 32
        s0[0] += z_real
        s0[1] += z_imag
        s1[0] += weight * z_real
        s1[1] += weight * z_imag
    return tuple(s0), tuple(s1), tuple(correlation)


def detector_sums(row, config):
    """R0 and R1 of a pilot row given as 32 x 4 samples (X I, X Q, Y I, Y Q)."""
    r0 = 0
    r1 = 0
    words = ((config.pilot_x0, config.pilot_x1), (config.pilot_y0, config.pilot_y1))
    for pol, (word0, word1) in enumerate(words):
        pilots = pilot_symbols(word0, word1)
        xi = [row[n][2 * pol] for n in range(LANES)]
        xq = [row[n][2 * pol + 1] for n in range(LANES)]
        s0, s1, correlation = polarization_sums(xi, xq, pilots)
        r0 += s0[0] * correlation[0] + s0[1] * correlation[1]
        r1 += s1[0] * correlation[0] + s1[1] * correlation[1]
    return r0, r1


def knot_from_sums(r0, r1, gain):
    check_width(r0, 31, "R0")
    check_width(r1, 34, "R1")
    v = 320 * r0 - 31 * r1
    check_width(v, 40, "V")
    w = v >> 16
    knot = saturate((w * gain + (1 << 15)) >> 16, KNOT_MIN, KNOT_MAX)
    return Estimate(r0, r1, v, w, knot)


def estimate(row, config):
    row = [[int(sample) for sample in symbol] for symbol in row]
    r0, r1 = detector_sums(row, config)
    return knot_from_sums(r0, r1, config.gain)


# SPLINE
def spline_coefficients(p0, p1, p2, p3):
    """Twice the Catmull-Rom coefficients A0 to A3 and the chord step B."""
    a0 = 2 * p1
    a1 = p2 - p0
    a2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
    a3 = -p0 + 3 * p1 - 3 * p2 + p3
    check_width([a0, a1, a2, a3], 20, "A")
    check_width(p2 - p1, 15, "B")
    return a0, a1, a2, a3, p2 - p1


def spline_value(coefficients, t):
    a0, a1, a2, a3 = coefficients[:4]
    g3 = a3
    g2 = a2 + ((g3 * t + 512) >> 10)
    g1 = a1 + ((g2 * t + 512) >> 10)
    g0 = a0 + ((g1 * t + 512) >> 10)
    check_width([np.min(g2), np.max(g2), np.min(g1), np.max(g1), np.min(g0), np.max(g0)], 20, "g")
    return g0


def evaluated_lanes(evals):
    if not 1 <= evals <= SLICE_LANES:
        raise ValueError(f"SPLINE_EVALS must be 1 to 4, not {evals}")
    return sorted({(SLICE_LANES * j) // evals for j in range(evals)})


def segment_g0(coefficients, evals):
    """2 tau for every row and lane of a segment, shape (32, 32)."""
    evaluated = evaluated_lanes(evals)
    step = coefficients[4]
    rows = np.arange(BLOCK_ROWS, dtype=np.int64)[:, None]
    lanes = np.arange(LANES, dtype=np.int64)[None, :]
    slice_lane = lanes % SLICE_LANES
    base_lane = np.array([max(e for e in evaluated if e <= lane) for lane in range(SLICE_LANES)], dtype=np.int64)
    offset = slice_lane - base_lane[slice_lane]
    t = BLOCK_ROWS * rows + lanes - offset
    g0 = spline_value(tuple(np.int64(x) for x in coefficients), t)
    stepped = g0 + ((offset * 2 * np.int64(step) + 512) >> 10)
    return np.where(offset == 0, g0, stepped)


def fractional_delay(g0):
    raw = (np.asarray(g0, dtype=np.int64) + 4096 + 16) >> 5
    mu = np.clip(raw, 0, MU_MAX)
    return mu, raw != mu


# FARROW
def farrow(a, b, c, d, v):
    """Resample at n + v / 256 from the taps x[n-2], x[n-1], x[n] and x[n+1]."""
    c0 = 16 * c
    c3 = ((d - a + 3 * (b - c)) * 10923 + 2048) >> 12
    c1 = 8 * (d - b) - c3
    c2 = 8 * (d + b) - 16 * c
    h2 = c2 + ((c3 * v + 128) >> 8)
    h1 = c1 + ((h2 * v + 128) >> 8)
    y = c0 + ((h1 * v + 128) >> 8)
    check_width([np.min(term) for term in (c1, c2, c3, h2, h1, y)], 15, "Farrow term")
    check_width([np.max(term) for term in (c1, c2, c3, h2, h1, y)], 15, "Farrow term")
    return np.clip((y + 8) >> 4, SAMPLE_MIN, SAMPLE_MAX)


# FRAMING
def frame(valid, strobe, data, config, counted_rows):
    """Walk the framing over every enabled row and collect the epochs and their knots.

    Events are counted only in the first counted_rows rows, the ones the case drives.
    """
    epochs = []
    current = None
    counts = {"restart": 0, "missing": 0, "invalid": 0}
    first_strobe = None
    previous_knot = 0

    def count(name, row):
        if row < counted_rows:
            counts[name] = min(COUNT_MAX, counts[name] + 1)

    def start_epoch(row):
        result = estimate(data[row], config)
        epoch = Epoch(row, None, [Block(row, "pilot", result.knot, result)])
        epochs.append(epoch)
        return epoch

    for row in range(len(valid)):
        counted = bool(valid[row]) and bool(strobe[row])
        if current is None:
            if counted:
                first_strobe = row
                current = start_epoch(row)
                previous_knot = current.blocks[0].knot
            continue

        phase = (row - current.start) % BLOCK_ROWS
        if phase != 0:
            if counted:
                current.end = row
                count("restart", row)
                current = start_epoch(row)
                previous_knot = current.blocks[0].knot
            continue

        if not valid[row]:
            current.blocks.append(Block(row, "invalid", previous_knot))
            count("invalid", row)
        elif not strobe[row]:
            current.blocks.append(Block(row, "missing", previous_knot))
            count("missing", row)
        else:
            result = estimate(data[row], config)
            current.blocks.append(Block(row, "pilot", result.knot, result))
            previous_knot = result.knot
    return epochs, counts, first_strobe


def segment_knots(epoch, block):
    knots = [b.knot for b in epoch.blocks]
    last = len(knots) - 1
    return tuple(knots[saturate(block + offset, 0, last)] for offset in (-1, 0, 1, 2))


# PORT MODEL
def run(data, valid, strobe, config, disable_at_end=False):
    """Port-level model of jtr_top for one enabled run.

    data is (rows, 32, 4) with the samples X I, X Q, Y I, Y Q of each symbol,
    valid and strobe are per row. The datapath is enabled from row 0. Unless
    disable_at_end is set, the rows after the last one are idle (valid low)
    with the datapath still enabled, which is what the testbench drives.
    """
    data = np.asarray(data, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    strobe = np.asarray(strobe, dtype=bool)
    rows = len(valid)
    latency = config.latency

    # IDLE EXTENSION
    extra = 0 if disable_at_end else latency + 4 * BLOCK_ROWS
    total = rows + extra
    extended_data = np.zeros((total + 1, LANES, STREAMS), dtype=np.int64)
    extended_data[:rows] = data
    extended_valid = np.zeros(total, dtype=bool)
    extended_valid[:rows] = valid
    extended_strobe = np.zeros(total, dtype=bool)
    extended_strobe[:rows] = strobe

    epochs, counts, first_strobe = frame(extended_valid, extended_strobe, extended_data, config, rows)
    if disable_at_end and epochs:
        epochs[-1].end = rows

    # OUTPUT VALID AND STROBE
    starts = [epoch.start for epoch in epochs]
    accepted = {block.row for epoch in epochs for block in epoch.blocks if block.kind == "pilot"}
    out_valid = np.zeros(rows, dtype=bool)
    out_strobe = np.zeros(rows, dtype=bool)
    for row in range(rows):
        if not valid[row] or not starts or row < starts[0]:
            continue
        if any(row < start <= row + latency for start in starts):
            continue
        if disable_at_end and row + latency >= rows:
            continue
        out_valid[row] = True
        out_strobe[row] = row in accepted

    # FARROW TAP STREAM
    stream = extended_data[: rows + 1].reshape(-1, STREAMS)
    stream = np.concatenate([np.zeros((2, STREAMS), dtype=np.int64), stream])

    # SEGMENTS
    out_data = np.zeros((rows, LANES, STREAMS), dtype=np.int64)
    mu_rows = np.full((rows, LANES), -1, dtype=np.int64)
    checkable = np.zeros(rows, dtype=bool)
    clamp = False
    clamp_any = False
    cache = {}
    for epoch in epochs:
        epoch_end = rows if epoch.end is None else min(epoch.end, rows)
        for block in range(len(epoch.blocks)):
            first = epoch.start + BLOCK_ROWS * block
            if first >= rows:
                break
            coefficients = spline_coefficients(*segment_knots(epoch, block))
            if coefficients not in cache:
                cache[coefficients] = fractional_delay(segment_g0(coefficients, config.evals))
            mu, clamped = cache[coefficients]

            # A segment counts for the clamp bit once its coefficients are loaded, and
            # the slices then evaluate all its rows, valid or not.
            segment_clamps = bool(clamped.any())
            loaded = epoch.end is None or first + latency - LOAD_TO_OUTPUT <= epoch.end
            clamp_any |= segment_clamps
            clamp |= segment_clamps and loaded

            for phase in range(min(BLOCK_ROWS, epoch_end - first)):
                row = first + phase
                mu_rows[row] = mu[phase]
                if not out_valid[row]:
                    continue
                checkable[row] = 1 <= row <= rows - 2
                v = mu[phase][:, None] - 128
                base = 2 + LANES * row + np.arange(LANES)
                taps = [stream[base + offset] for offset in (-2, -1, 0, 1)]
                out_data[row] = farrow(*taps, v)

    return Result(
        out_valid=out_valid,
        out_strobe=out_strobe,
        out_data=out_data,
        checkable=checkable,
        mu=mu_rows,
        epochs=epochs,
        restart_count=counts["restart"],
        missing_count=counts["missing"],
        invalid_count=counts["invalid"],
        clamp=clamp,
        clamp_any_segment=clamp_any,
        first_strobe=first_strobe,
    )
