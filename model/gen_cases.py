"""Writes tests/cases/ from the reference model."""

import os
import sys

import numpy as np

import igs_model as model

SEED = 7321

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

# Strobes are placed only where the outcome is certain, and the model refuses
# any other. We count a strobe as dropped in DONE or RO_READ only when it comes
# at least 2 cycles before the earliest end of RO_READ (closing ds_sos + 8 +
# 2*LANES*B). We count it as accepted only from 12*B + 64 cycles after the
# latest win_start, which we take as 32 cycles after the later of closing
# ds_sos + 8 and the latest end of the previous report, to cover pipeline
# registers and the handshake with the estimator. A report may take three times
# its ready-high bound of LANES*B + 16 cycles, because stalling rpt_ready half
# of the time doubles it and the rest covers an unlucky random run. No strobe
# comes in the first 48 cycles, because a generator can still be rebuilding for
# up to 32 cycles after the last configuration write.
TIMING = model.Timing(early_slack=2, late_slack=32, report_stall=3, first_strobe=48)

DEFAULT_PATTERNS = [
    (7, 3840), (5, 3839), (25, 1201), (3, 139),
    (1001, 2048), (2, 3), (77, 101), (3000, 3839),
]

# QAM grids: levels per axis and step
QAM_1024 = (32, 64)
QAM_16 = (4, 81)


class Stream:
    def __init__(self, rng, patterns):
        self.rng = rng
        self.patterns = patterns
        self.covers = [int(cover) for cover in rng.integers(1, 1 << 16, len(patterns))]
        self.cycles = []
        self.strobes = {}
        self.next_index = int(rng.integers(0, model.INDEX_MODULUS))

    def now(self):
        return len(self.cycles)

    def idle(self, count):
        self.cycles.extend([model.Cycle()] * count)

    def idle_with_noise(self, count):
        """Idle cycles whose ignored fields carry random values."""
        for _ in range(count):
            values = self.rng.integers(0, 1 << 16, 7)
            self.cycles.append(model.Cycle(
                valid=0,
                sos=int(values[0] & 1),
                excl=int(values[0] >> 1 & 1),
                index=int(values[1] % model.INDEX_MODULUS),
                res_i=int(values[2]) - (1 << 15),
                res_q=int(values[3]) - (1 << 15),
                dec_i=int(values[4] % 4096) - 2048,
                dec_q=int(values[5] % 4096) - 2048,
                sym_count=int(values[6] % 256),
            ))

    def strobe(self, cycle, sym_count):
        self.strobes[cycle] = sym_count

    def symbol(self, residual, decided, excluded, indices=None, gaps=None):
        """Appends one symbol and returns the cycle of its ds_sos."""
        length = len(excluded)
        if indices is None:
            indices = [(self.next_index + i) % model.INDEX_MODULUS for i in range(length)]
        self.next_index = (indices[-1] + 1) % model.INDEX_MODULUS
        start = self.now()
        for i in range(length):
            if gaps is not None and gaps[i]:
                self.idle_with_noise(int(gaps[i]))
            self.cycles.append(model.Cycle(
                valid=1,
                sos=int(i == 0),
                excl=int(excluded[i]),
                index=int(indices[i]),
                res_i=int(residual.real[i]),
                res_q=int(residual.imag[i]),
                dec_i=int(decided.real[i]),
                dec_q=int(decided.imag[i]),
            ))
        return start

    def finish(self):
        end = max(list(self.strobes) + [self.now() - 1]) + 1
        self.idle(end - self.now())
        for cycle, sym_count in self.strobes.items():
            self.cycles[cycle] = self.cycles[cycle]._replace(strobe=1, sym_count=sym_count)
        return self.cycles

    # Symbol data

    def sequences(self, length, window_symbol):
        """Each neighbor's sounding sequence over a symbol, with its cover sign."""
        n = np.arange(length, dtype=np.int64)
        rows = []
        for (root, size), cover in zip(self.patterns, self.covers):
            phase = root * n * (n + size % 2) % (2 * size)
            row = np.exp(-1j * np.pi * phase / size)
            if model.cover_negates(cover, window_symbol):
                row = -row
            rows.append(row)
        return np.array(rows)

    def bins_of(self, excluded):
        used = np.cumsum(~np.asarray(excluded, dtype=bool)) - 1
        return np.maximum(used, 0) // model.BIN_SIZE

    def coupled(self, excluded, window_symbol, gains, noise):
        """Residual as the sum of every neighbor's coupled sequence plus noise.

        gains is an array of complex gains, patterns by bin.
        """
        length = len(excluded)
        bins = np.minimum(self.bins_of(excluded), gains.shape[1] - 1)
        coupled = (gains[:, bins] * self.sequences(length, window_symbol)).sum(axis=0)
        coupled = coupled + self.gaussian(length, noise)
        return quantize(coupled, 1 << 15)

    def gaussian(self, length, rms):
        scale = rms / np.sqrt(2)
        return self.rng.normal(0, scale, length) + 1j * self.rng.normal(0, scale, length)

    def qam(self, length, grid=QAM_1024):
        levels, step = grid
        i = (2 * self.rng.integers(0, levels, length) - (levels - 1)) * step
        q = (2 * self.rng.integers(0, levels, length) - (levels - 1)) * step
        return quantize(i + 1j * q, 1 << 11)

    def excluded_at_random(self, length, share):
        return self.rng.random(length) < share

    def gains(self, magnitudes, bins, variation=0.25):
        """Per-pattern gains with a slow ripple and phase slope across bins."""
        b = np.arange(bins)
        rows = []
        for k, magnitude in enumerate(magnitudes):
            phase = self.rng.uniform(0, 2 * np.pi)
            ripple = 1 + variation * np.cos(2 * np.pi * b / 61 + k)
            rows.append(magnitude * ripple * np.exp(1j * (phase + 0.02 * (k + 1) * b)))
        return np.array(rows)


def quantize(values, limit):
    real = np.clip(np.round(np.real(values)), -limit, limit - 1).astype(np.int64)
    imag = np.clip(np.round(np.imag(values)), -limit, limit - 1).astype(np.int64)
    return real + 1j * imag


def normal_symbol(stream, length, window_symbol=0, share=0.05, magnitudes=None, noise=200, bins=512):
    excluded = stream.excluded_at_random(length, share)
    excluded[0] = False
    if magnitudes is None:
        magnitudes = stream.rng.uniform(50, 1500, len(stream.patterns))
    gains = stream.gains(magnitudes, bins)
    residual = stream.coupled(excluded, window_symbol, gains, noise)
    return stream.symbol(residual, stream.qam(length), excluded)


# Cases

def case_workload(stream):
    magnitudes = [2400, 1500, 900, 600, 350, 200, 120, 60]
    gains = stream.gains(magnitudes, 480)
    length = 3840

    def symbol(number, window_symbol):
        positions = np.arange(length)
        excluded = (positions >= 1000) & (positions < 1040)
        excluded |= (positions + 8 * number) % 128 == 64
        residual = stream.coupled(excluded, window_symbol, gains, 80)
        return stream.symbol(residual, stream.qam(length), excluded)

    symbol(0, 0)
    stream.strobe(1000, 4)
    for number in range(1, 5):
        symbol(number, number - 1)
    close = symbol(5, 0)
    _, accept, _ = TIMING.bounds(close, 472, 0)
    stream.strobe(accept + 256, 4)
    symbol(6, 0)
    for number in range(7, 11):
        symbol(number, number - 7)
    symbol(11, 0)
    return {"windows": [472, 472]}


def case_short_symbols(stream):
    magnitudes = stream.rng.uniform(100, 2000, len(stream.patterns))
    gains = stream.gains(magnitudes, 8)

    def short(valid, excluded=None, window_symbol=0, gaps=None):
        if excluded is None:
            excluded = stream.rng.random(valid) < 0.25
        excluded = np.asarray(excluded, dtype=bool)
        residual = stream.coupled(excluded, window_symbol, gains, 300)
        return stream.symbol(residual, stream.qam(valid), excluded, gaps=gaps)

    def used(count):
        return np.zeros(count, dtype=bool)

    short(60, used(60))
    stream.strobe(50, 64)

    # Symbols of 17 and then 1 used subcarriers close bin 2 and bin 0, both in
    # the even bank, one cycle apart. Runs of one-subcarrier symbols close bin 0
    # in consecutive cycles.
    special = [
        used(17), used(1), used(1), used(1), used(9), used(1),
        used(8), used(1), used(24), used(1), used(18), used(3),
        used(16), used(2), [True, True, True], used(1),
        [True, False], [False, True, False], used(17), used(5),
    ]
    symbols = []
    for shape in special:
        symbols.append(shape)
        symbols.append(None)
    for window_symbol, shape in enumerate(symbols):
        if shape is None:
            valid = int(stream.rng.integers(1, 6))
            gaps = stream.rng.integers(0, 4, valid) * (stream.rng.random(valid) < 0.3)
            gaps[0] = 0
            short(valid, window_symbol=window_symbol, gaps=gaps)
        else:
            short(len(shape), shape, window_symbol)
    for window_symbol in range(len(symbols), 64):
        short(int(stream.rng.integers(1, 6)), window_symbol=window_symbol)
    close = short(3, used(3))
    _, accept, _ = TIMING.bounds(close, 3, 0)

    filler = int(accept - stream.now() + 20)
    short(filler, used(filler))
    stream.strobe(accept + 10, 40)
    for window_symbol in range(40):
        short(int(stream.rng.integers(1, 4)), window_symbol=window_symbol)
    short(2, used(2))
    return {"windows": [3, 1], "back_to_back": True}


def case_stalls(stream):
    magnitudes = stream.rng.uniform(80, 2500, len(stream.patterns))
    length = 300

    def symbol(window_symbol):
        excluded = stream.excluded_at_random(length, 0.1)
        excluded[0] = False
        excluded[-1] = True
        gains = stream.gains(magnitudes, 40)
        residual = stream.coupled(excluded, window_symbol, gains, 150)
        return stream.symbol(residual, stream.qam(length), excluded)

    symbol(0)
    stream.strobe(60, 3)
    for window_symbol in range(3):
        symbol(window_symbol)
    close = symbol(0)
    _, accept, _ = TIMING.bounds(close, (length - 1 + 7) // 8, 0)
    while stream.now() < accept + 100:
        symbol(0)
    stream.strobe(accept + 50, 3)
    for window_symbol in range(3):
        symbol(window_symbol)
    symbol(0)
    return {}


def case_long_window(stream):
    length = 34
    full_scale = 32767

    def symbol(window_symbol):
        excluded = np.zeros(length, dtype=bool)
        excluded[1 + stream.rng.choice(length - 1, 2, replace=False)] = True
        bins = stream.bins_of(excluded)
        sequences = stream.sequences(length, window_symbol)

        # bin 0 coherent with pattern 0 at full scale, bin 1 full-scale corners,
        # bin 2 small signals at the edge of the stated range, bin 3 below it
        residual = np.zeros(length, dtype=complex)
        decided = np.zeros(length, dtype=complex)
        residual[bins == 0] = full_scale * sequences[0][bins == 0]
        decided[bins == 0] = -2048 - 2048j

        corners = np.array([-32768, 32767])
        count = int((bins == 1).sum())
        residual[bins == 1] = stream.rng.choice(corners, count) + 1j * stream.rng.choice(corners, count)
        decided[bins == 1] = stream.rng.choice([-2048, 2047], count) + 1j * stream.rng.choice([-2048, 2047], count)

        residual[bins == 2] = 30 * sequences[1][bins == 2] + stream.gaussian(length, 64)[bins == 2]
        decided[bins == 2] = stream.qam(length, QAM_16)[bins == 2]

        count = int((bins >= 3).sum())
        residual[bins >= 3] = stream.rng.integers(-3, 4, count) + 1j * stream.rng.integers(-3, 4, count)
        decided[bins >= 3] = stream.rng.integers(-20, 21, count) + 1j * stream.rng.integers(-20, 21, count)
        return stream.symbol(quantize(residual, 1 << 15), quantize(decided, 1 << 11), excluded)

    pre = np.zeros(64, dtype=bool)
    stream.symbol(stream.coupled(pre, 0, stream.gains([500] * 8, 8), 100), stream.qam(64), pre)
    stream.strobe(50, 255)
    for window_symbol in range(255):
        symbol(window_symbol)
    last = np.zeros(4, dtype=bool)
    stream.symbol(stream.coupled(last, 0, stream.gains([500] * 8, 1), 100), stream.qam(4), last)
    return {"windows": [4]}


def case_window_edges(stream):
    magnitudes = stream.rng.uniform(100, 1500, len(stream.patterns))
    gains = stream.gains(magnitudes, 16)
    loud = stream.gains([20000] * 8, 16)

    def symbol(valid, excluded_count, window_symbol, gain_set, noise=200):
        excluded = np.zeros(valid, dtype=bool)
        excluded[1 + stream.rng.choice(valid - 1, excluded_count, replace=False)] = True
        residual = stream.coupled(excluded, window_symbol, gain_set, noise)
        return stream.symbol(residual, stream.qam(valid), excluded)

    # Partial bins before, inside and after the window. The symbols outside
    # carry loud residual, so a partial bin taken into the wrong window shows.
    symbol(60, 9, 0, gains)
    first_outside = symbol(75, 2, 0, loud, 3000)
    stream.strobe(first_outside, 3)
    symbol(20, 0, 0, gains)
    symbol(34, 1, 1, gains)
    symbol(45, 2, 2, gains)
    close = symbol(93, 3, 0, loud, 3000)
    stream.strobe(close, 5)

    _, accept, _ = TIMING.bounds(close, 6, 0)
    symbol(int(accept - stream.now() + 40), 4, 0, gains)
    opening = stream.now()
    stream.strobe(opening - 1, 2)
    symbol(17, 0, 0, gains)
    symbol(8, 0, 1, gains)
    symbol(5, 0, 0, gains)
    return {"windows": [6, 3], "drops": 1}


def case_saturation(stream):
    length = 64

    def window_symbol_data(window_symbol):
        sequences = stream.sequences(length, window_symbol)
        bins = np.arange(length) // 8
        residual = np.zeros(length, dtype=complex)
        decided = stream.qam(length).astype(complex)

        # bin 0: interference above the signal (INT 0)
        selected = bins == 0
        residual[selected] = 30000 * sequences[0][selected]
        decided[selected] = 64

        # bin 1: residual of one LSB, full-scale decided points (INT 255, R = 0)
        selected = bins == 1
        signs = stream.rng.choice([-1, 1], (2, length))
        residual[selected] = (signs[0] + 1j * signs[1])[selected]
        decided[selected] = -2048 - 2048j

        # bin 2: residual orthogonal to pattern 2 (MC 0)
        selected = bins == 2
        alternating = np.where(np.arange(length) % 2 == 0, 1, -1)
        residual[selected] = (12000 * alternating * sequences[2])[selected]

        # bin 3: decided points all zero (S = 0)
        selected = bins == 3
        residual[selected] = stream.gaussian(length, 2000)[selected]
        decided[selected] = 0

        # bin 4: no residual (C = 0)
        selected = bins == 4
        residual[selected] = 0

        # bin 5: every neighbor coupled
        selected = bins == 5
        residual[selected] = (sequences[:, selected] * 900).sum(axis=0) + stream.gaussian(length, 300)[selected]

        # bin 6: one neighbor alone, so its MC is near 3 dB
        selected = bins == 6
        residual[selected] = (3000 * sequences[3])[selected]

        # bin 7: loud noise over tiny decided points
        selected = bins == 7
        residual[selected] = stream.gaussian(length, 20000)[selected]
        decided[selected] = stream.rng.integers(-3, 4, 8) + 1j * stream.rng.integers(-3, 4, 8)

        excluded = np.zeros(length, dtype=bool)
        return stream.symbol(quantize(residual, 1 << 15), quantize(decided, 1 << 11), excluded)

    normal_symbol(stream, 60)
    stream.strobe(50, 4)
    for window_symbol in range(4):
        window_symbol_data(window_symbol)
    close = normal_symbol(stream, 64)
    _, accept, _ = TIMING.bounds(close, 8, 0)

    normal_symbol(stream, int(accept - stream.now() + 120))
    stream.strobe(accept + 20, 0)
    stream.strobe(accept + 60, 2)
    excluded = np.ones(20, dtype=bool)
    for window_symbol in range(2):
        stream.symbol(stream.coupled(excluded, 0, stream.gains([500] * 8, 3), 100), stream.qam(20), excluded)
    normal_symbol(stream, 5)
    return {
        "windows": [8, 1],
        "drops": 1,
        "paths": {"INT=0", "INT=255", "MC=0", "S=0", "R=0", "C=0", "n=0", "INT", "MC"},
    }


def case_strobes(stream):
    length = 420

    def symbol(window_symbol=0):
        positions = np.arange(length)
        excluded = (positions % 21 == 20)
        gains = stream.gains(stream.rng.uniform(100, 1500, 8), 64)
        residual = stream.coupled(excluded, window_symbol, gains, 200)
        return stream.symbol(residual, stream.qam(length), excluded)

    # IDLE (accepted), then ARMED twice
    symbol()
    stream.strobe(60, 2)
    stream.strobe(61, 7)
    stream.strobe(200, 7)

    # ACCUM
    symbol(0)
    stream.strobe(stream.now() - 240, 7)
    symbol(1)

    # DONE, RO_READ, then after the readout bound (RO_REPORT or IDLE)
    close = symbol()
    busy_min, accept, report_end = TIMING.bounds(close, 50, 0)
    stream.strobe(close + 4, 7)
    stream.strobe(close + 8 + 150, 7)
    assert close + 8 + 150 < busy_min
    stream.strobe(accept, 1)
    while stream.now() <= accept:
        symbol()
    symbol(0)

    close = symbol()
    _, accept, _ = TIMING.bounds(close, 50, report_end)
    while stream.now() <= accept:
        symbol()
    stream.strobe(accept + 30, 1)
    symbol()
    symbol(0)
    symbol()
    return {
        "windows": [50, 50, 50],
        "drops": 5,
        "strobes": ["accepted", "dropped", "dropped", "dropped", "dropped", "dropped", "accepted", "accepted"],
    }


def case_zc_lengths(stream):
    magnitudes = [1800, 1400, 1100, 900, 700, 500, 350, 250]
    gains = stream.gains(magnitudes, 512, variation=0.1)
    # Every other subcarrier is excluded, which keeps 4,000 used subcarriers
    # (500 bins) in a symbol of 8,000 that wraps the phase of N = 3840 and 3839.
    length = 8000
    excluded = np.arange(length) % 2 == 1
    stream.next_index = 100

    start = np.zeros(200, dtype=bool)
    stream.symbol(stream.coupled(start, 0, gains, 100), stream.qam(200), start)
    stream.strobe(60, 2)
    for window_symbol in range(2):
        residual = stream.coupled(excluded, window_symbol, gains, 100)
        stream.symbol(residual, stream.qam(length), excluded)
    end = np.zeros(50, dtype=bool)
    stream.symbol(stream.coupled(end, 0, gains, 100), stream.qam(50), end)
    return {"windows": [500]}


def case_drops(stream):
    # Indices start near 8191 so that the correct modulo wrap is exercised.
    stream.next_index = 8000
    gains = stream.gains(stream.rng.uniform(100, 1500, 8), 512)

    def long_symbol(valid, excluded_count, window_symbol, faults=(), forced=()):
        excluded = np.zeros(valid, dtype=bool)
        excluded[1 + stream.rng.choice(valid - 1, excluded_count, replace=False)] = True
        excluded[list(forced)] = True
        indices = [(stream.next_index + i) % model.INDEX_MODULUS for i in range(valid)]
        for position, offset in faults:
            indices[position] = (indices[position] + offset) % model.INDEX_MODULUS
        gaps = np.zeros(valid, dtype=int)
        gaps[[300, 301, 3000]] = [1, 4, 2]
        residual = stream.coupled(excluded, window_symbol, gains, 200)
        stream.symbol(residual, stream.qam(valid), excluded, indices=indices, gaps=gaps)
        return int((~excluded).sum()) - model.BIN_SIZE * model.BINS

    dropped = long_symbol(4300, 100, 0)
    stream.strobe(60, 1)

    # Index faults: a skip, a repeat, a fault on an excluded subcarrier and one
    # on the last subcarrier before the next ds_sos.
    dropped += long_symbol(4400, 100, 0, faults=[(500, 2), (1200, -1), (2000, 7), (4399, 3)], forced=[2000])
    stream.next_index = 17
    last = np.zeros(20, dtype=bool)
    stream.symbol(stream.coupled(last, 0, gains, 100), stream.qam(20), last)
    return {"windows": [512], "subc_drops": dropped, "index_errors": 7}


CASE_LIST = [
    ("workload", case_workload),
    ("short_symbols", case_short_symbols),
    ("stalls", case_stalls),
    ("long_window", case_long_window),
    ("window_edges", case_window_edges),
    ("saturation", case_saturation),
    ("strobes", case_strobes),
    ("zc_lengths", case_zc_lengths),
    ("drops", case_drops),
]

ZC_PATTERNS = [
    (7, 3840), (5, 3839), (3000, 3839), (1, 2),
    (5, 7), (4094, 4095), (601, 1024), (3000, 139),
]
WORKLOAD_PATTERNS = [
    (7, 3840), (11, 3840), (13, 3840), (17, 3840),
    (19, 3840), (23, 3840), (29, 3840), (31, 3840),
]


# Output

def configuration(stream):
    writes = []
    for k, ((root, length), cover) in enumerate(zip(stream.patterns, stream.covers)):
        writes.append((model.pattern_address(k, model.ROOT), root))
        writes.append((model.pattern_address(k, model.LEN), length))
        writes.append((model.pattern_address(k, model.SCALE), model.scale_for(length)))
        writes.append((model.pattern_address(k, model.COVER), cover))
    writes.append((model.CTRL, 1))
    return writes


def checked_registers():
    addresses = [model.ID, model.CTRL, model.STATUS, model.STROBE_DROPS, model.SUBC_DROPS,
                 model.INDEX_ERRORS, model.WINDOWS, model.LAST_BINS]
    for k in range(model.PATTERNS):
        for field in (model.ROOT, model.LEN, model.SCALE, model.COVER):
            addresses.append(model.pattern_address(k, field))
    return addresses


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write(model.HEADER + "\n")
        handle.write("%0*x\n" % (digits, len(values)))
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def check_expectations(name, engine, expected):
    bins = [window["bins"] for window in engine.windows]
    if "windows" in expected:
        assert bins == expected["windows"], (name, bins)
    else:
        assert len(bins) == 2, (name, bins)
    if "drops" in expected:
        assert engine.counters[model.STROBE_DROPS] == expected["drops"], name
    if "strobes" in expected:
        outcomes = [outcome for _, outcome in engine.strobes]
        assert outcomes == expected["strobes"], (name, outcomes)
    if "paths" in expected:
        paths = set().union(*(window["paths"] for window in engine.windows))
        missing = expected["paths"] - paths
        assert not missing, (name, missing)
    if "subc_drops" in expected:
        assert engine.counters[model.SUBC_DROPS] == expected["subc_drops"], name
    if "index_errors" in expected:
        assert engine.counters[model.INDEX_ERRORS] == expected["index_errors"], name
    if expected.get("back_to_back"):
        closes = [(t, b) for t, b, flag in engine.closes if flag]
        pairs = {(later - earlier, b == c, b != c and b % 2 == c % 2)
                 for (earlier, b), (later, c) in zip(closes, closes[1:])}
        assert (1, True, False) in pairs and (1, False, True) in pairs, name
    assert engine.state == model.IDLE, name


def generate(index, name, builder):
    rng = np.random.default_rng([SEED, index])
    patterns = {"workload": WORKLOAD_PATTERNS, "zc_lengths": ZC_PATTERNS}.get(name, DEFAULT_PATTERNS)
    stream = Stream(rng, patterns)
    expected = builder(stream)
    cycles = stream.finish()

    engine = model.Engine(TIMING)
    writes = configuration(stream)
    for address, data in writes:
        assert not engine.write(address, data)
    engine.run(cycles)
    check_expectations(name, engine, expected)
    reads = [(address, engine.read(address)[0]) for address in checked_registers()]

    directory = os.path.join(CASES, name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "cfg.hex"), [a << 32 | d for a, d in writes], 12)
    write_hex(os.path.join(directory, "stim.hex"), [model.encode_cycle(c) for c in cycles], 24)
    write_hex(os.path.join(directory, "exp.hex"), [last << 64 | data for last, data in engine.beats], 17)
    write_hex(os.path.join(directory, "chk.hex"), [a << 32 | d for a, d in reads], 12)

    # Read the files back through the model, with the margins above.
    beats, file_reads = model.run_case(directory, TIMING)
    assert beats == engine.beats and file_reads == reads, name

    counters = engine.counters
    print("%-14s cycles %6d  windows %-16s beats %5d  strobe drops %d  subcarrier drops %d  index errors %d"
          % (name, len(cycles), [w["bins"] for w in engine.windows], len(engine.beats),
             counters[model.STROBE_DROPS], counters[model.SUBC_DROPS], counters[model.INDEX_ERRORS]))


def main(names):
    for index, (name, builder) in enumerate(CASE_LIST):
        if not names or name in names:
            generate(index, name, builder)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
