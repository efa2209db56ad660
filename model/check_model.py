"""Self-checks of the reference model against direct floating-point arithmetic."""

import argparse
import cmath
import math
import sys
import traceback

import numpy as np

import igs_model as model

TESTS = []

# Wrong constants that --fault injects, to show that the checks can fail
FAULTS = {
    "la2": ("LA2", 2816 + 128),
    "product_shift": ("PRODUCT_SHIFT", 6),
    "signal_shift": ("SIGNAL_SHIFT", 13),
    "qdb_factor": ("QDB_FACTOR", 6300),
}


def test(function):
    TESTS.append(function)
    return function


def note(text):
    print("    " + text)


# Tables and generator

def rounding_margin(value):
    """Distance of value + 0.5 from the nearest integer."""
    shifted = value + 0.5
    return abs(shifted - round(shifted))


@test
def tables_round_cleanly():
    arguments = [model.AMPLITUDE * math.sin(math.pi * k / 512) for k in range(257)]
    arguments += [128 * math.log2(1 + m / 256) for m in range(1, 256)]
    arguments += [40 * math.log10(1 + 10 ** (-k / 40)) for k in range(64)]
    margin = min(rounding_margin(value) for value in arguments if value != 0)
    note("closest table value to a rounding boundary: %.2e" % margin)
    assert margin > 1e-6
    assert model.SIN[0] == 0 and model.SIN[256] == 2047 and model.SIN[128] == 1447
    assert model.LG_TABLE[0] == 0 and model.LG_TABLE[128] == 75 and model.LG_TABLE[255] == 128
    assert model.HQ[0] == 12 and model.HQ[63] == 0
    assert model.SCALE_RESET == model.scale_for(model.LEN_RESET)
    for length in range(2, 4096):
        assert model.scale_for(length) == math.floor(2 ** 23 / length + 0.5)
        assert model.scale_for(length) < 2 ** 23


ZC_SETS = [
    (7, 3840), (11, 3840), (5, 3839), (3000, 3839), (1, 2), (1, 3), (2, 3),
    (5, 7), (4094, 4095), (601, 1024), (3000, 139), (77, 101), (1001, 2048), (25, 1201),
]


@test
def recursion_matches_closed_formula():
    for root, length in ZC_SETS:
        generator = model.PhaseGenerator(root, length)
        for _ in range(2):
            generator.restart()
            for n in range(2 * length + 300):
                expected = root * n * (n + length % 2) % (2 * length)
                assert generator.next() == expected, (root, length, n)
                assert model.closed_phase(root, length, n) == expected


def reference_bound(length):
    """Largest distance of a reference value from 2047*exp(-j*pi*p/N), in LSB.

    The 10-bit angle is off by at most half a step plus p times the SCALE
    rounding error (p < 2N), and each 12-bit component adds half an LSB.
    """
    scale_error = abs(model.scale_for(length) - 2 ** 23 / length)
    steps = 0.5 + (2 * length - 1) * scale_error / 2 ** model.ANGLE_SHIFT
    angle_error = steps * math.pi / 512
    return 2 * model.AMPLITUDE * math.sin(angle_error / 2) + 0.5 * math.sqrt(2), steps


@test
def reference_matches_exponential():
    worst_error = 0.0
    worst_bound = 0.0
    lengths = sorted({length for _, length in ZC_SETS} | {1000, 4094, 2047, 3841})
    for length in lengths:
        bound, steps = reference_bound(length)
        scale = model.scale_for(length)
        for p in range(2 * length):
            ref_i, ref_q = model.reference(p, scale)
            ideal = model.AMPLITUDE * cmath.exp(-1j * math.pi * p / length)
            error = abs(complex(ref_i, ref_q) - ideal)
            assert error <= bound, (length, p, error, bound)
            angle_error = (model.angle(p, scale) - 512 * p / length + 512) % 1024 - 512
            assert abs(angle_error) <= steps, (length, p, angle_error)
            assert max(abs(ref_i), abs(ref_q)) <= model.AMPLITUDE
            worst_error = max(worst_error, error)
        worst_bound = max(worst_bound, bound)
    note("reference error max %.2f LSB, bound at most %.2f LSB (10-bit angle, 12-bit amplitude)"
         % (worst_error, worst_bound))

    # The sequence itself, through the recursion, for odd and even N
    for root, length in [(7, 3840), (5, 3839), (3000, 3839), (4094, 4095), (5, 7), (1, 2)]:
        bound, _ = reference_bound(length)
        generator = model.PhaseGenerator(root, length)
        scale = model.scale_for(length)
        for n in range(2 * length + 100):
            ref_i, ref_q = model.reference(generator.next(), scale)
            ideal = model.AMPLITUDE * cmath.exp(-1j * math.pi * root * n * (n + length % 2) / length)
            assert abs(complex(ref_i, ref_q) - ideal) <= bound, (root, length, n)


@test
def log_and_quarter_db_conversion():
    for x in list(range(1, 5000)) + [2 ** e + d for e in range(12, 40) for d in (-1, 0, 1, 12345)]:
        error = model.lg(x) - 128 * math.log2(x)
        limit = 0.5 if x < 512 else 0.5 + 128 * math.log2(1 + 1 / 256)
        assert -limit - 1e-9 <= error <= 0.5 + 1e-9, (x, error)
    factor = 40 * math.log10(2) / 128
    for d in range(0, 20000, 7):
        assert abs(model.qdb(d) - d * factor) <= 0.5 + d * abs(model.QDB_FACTOR / 65536 - factor) + 1e-9
    assert abs(model.LA2 - 128 * math.log2(2047 ** 2)) < 0.5


# Result fields

def exact_fields(count, signal_power, residual_power, correlation):
    """INT and MC from unscaled powers in decided-point units, clamped to 0..255."""
    interference = 64 * abs(correlation) ** 2 / (count ** 2 * model.AMPLITUDE ** 2)
    signal = signal_power / count
    residual = residual_power / count
    if interference == 0:
        return 255.0, 0.0
    exact_int = 40 * math.log10(signal / interference) if signal > 0 else -math.inf
    exact_mc = 40 * math.log10(1 + interference / residual) if residual > 0 else math.inf
    return min(255.0, max(0.0, exact_int)), min(255.0, max(0.0, exact_mc))


@test
def special_cases():
    assert model.bin_result(0, 0, 0, 0, 0) == (255, 0)
    assert model.bin_result(0, 100, 100, 5000, 5000) == (255, 0)
    assert model.bin_result(8, 100, 100, 0, 0) == (255, 0)
    assert model.bin_result(8, 0, 0, 0, 0) == (255, 0)

    interference, mer_cost = model.bin_result(8, 0, 5000, 3000000, -4000000)
    assert interference == 0 and 0 < mer_cost < 255
    interference, mer_cost = model.bin_result(8, 5000, 0, 3000000, -4000000)
    assert 0 < interference < 255 and mer_cost == 255
    assert model.bin_result(8, 0, 0, 1, 0) == (0, 255)

    # A single negative full-scale sum is still a valid magnitude.
    interference, mer_cost = model.bin_result(2040, 1000, 10 ** 6, -(2 ** 31), -(2 ** 31))
    assert interference == 0 and mer_cost > 0


@test
def saturation_ends():
    # INT: interference far above the signal, and far below it
    assert model.bin_result(8, 10, 10 ** 6, 2 ** 30, 0)[0] == 0
    assert model.bin_result(2040, 2 ** 20, 10 ** 6, 1, 0)[0] == 255
    # MC: interference far below the residual, and far above it
    assert model.bin_result(2040, 2 ** 20, 2 ** 31, 1, 1)[1] == 0
    assert model.bin_result(1, 100, 1, 2 ** 30, 2 ** 30)[1] == 255

    # Both fields follow the exact values up to either end.
    checked = 0
    for power in np.linspace(-20, 90, 400):
        count = 64
        correlation = math.sqrt(10 ** (power / 10)) * count * model.AMPLITUDE / 8
        sum_i = int(round(correlation))
        for signal, residual in [(2 ** 18, 2 ** 20), (2 ** 20, 2 ** 14), (4000, 2 ** 30)]:
            fields = model.bin_result(count, signal, residual, sum_i, 0)
            exact = exact_fields(count, signal * 2 ** 14, residual * 4, sum_i)
            assert abs(fields[0] - exact[0]) <= 1 and abs(fields[1] - exact[1]) <= 1, \
                (power, signal, residual, fields, exact)
            checked += 1
    note("%d sweeps of the result formulas across both saturation ends" % checked)


# Scaled engine against unscaled arithmetic

def window_cycles(patterns, symbols, strobe_at=60):
    """Cycles for a pre-symbol, one window over the given symbols and a closing ds_sos.

    Each symbol is a tuple of residual and decided points (complex integer
    arrays) and the excluded flags.
    """
    cycles = []
    for i in range(strobe_at + 4):
        cycles.append(model.Cycle(valid=1, sos=int(i == 0), index=i))
    for residual, decided, excluded in symbols + [(np.zeros(1), np.zeros(1), np.zeros(1, dtype=bool))]:
        for i in range(len(excluded)):
            cycles.append(model.Cycle(
                valid=1, sos=int(i == 0), excl=int(excluded[i]), index=i,
                res_i=int(residual[i].real), res_q=int(residual[i].imag),
                dec_i=int(decided[i].real), dec_q=int(decided[i].imag)))
    cycles[strobe_at] = cycles[strobe_at]._replace(strobe=1, sym_count=len(symbols))
    return cycles


def run_window(patterns, symbols):
    engine = model.Engine()
    for k, (root, length, cover) in enumerate(patterns):
        engine.write(model.pattern_address(k, model.ROOT), root)
        engine.write(model.pattern_address(k, model.LEN), length)
        engine.write(model.pattern_address(k, model.SCALE), model.scale_for(length))
        engine.write(model.pattern_address(k, model.COVER), cover)
    engine.write(model.CTRL, 1)
    engine.run(window_cycles(patterns, symbols))
    assert len(engine.windows) == 1
    return engine


def unscaled(patterns, symbols):
    """Per bin: count, signal and residual power sums, and each pattern's correlation."""
    count = {}
    signal = {}
    residual = {}
    correlation = {}
    for window_symbol, (res, dec, excluded) in enumerate(symbols):
        used = 0
        for n in range(len(excluded)):
            if excluded[n]:
                continue
            b = used // 8
            used += 1
            if b >= model.BINS:
                continue
            count[b] = count.get(b, 0) + 1
            signal[b] = signal.get(b, 0) + abs(dec[n]) ** 2
            residual[b] = residual.get(b, 0) + abs(res[n]) ** 2 / 256
            for k, (root, length, cover) in enumerate(patterns):
                ref_i, ref_q = model.reference(model.closed_phase(root, length, n), model.scale_for(length))
                sign = -1 if (cover >> (window_symbol % 16)) & 1 else 1
                value = res[n] * sign * complex(ref_i, -ref_q) / 128
                correlation[(k, b)] = correlation.get((k, b), 0) + value
    return count, signal, residual, correlation


def compare_scaled(patterns, symbols, label, totals):
    engine = run_window(patterns, symbols)
    window = engine.windows[0]
    count, signal, residual, correlation = unscaled(patterns, symbols)
    assert window["bins"] == max(count) + 1
    for b in range(window["bins"]):
        n = count[b]
        assert window["count"][b] == n
        in_range = residual[b] * 256 / n >= 2 ** 12 and signal[b] / n >= 2 ** 16
        for k in range(len(patterns)):
            got = window["results"][b][k]
            exact = exact_fields(n, signal[b], residual[b], correlation[(k, b)])
            deviation = max(abs(got[0] - exact[0]), abs(got[1] - exact[1]))
            if in_range:
                totals["checked"] += 1
                totals["worst"] = max(totals["worst"], deviation)
                assert deviation <= 1, (label, b, k, got, exact)
            else:
                totals["outside"] += 1
    return window


def random_patterns(rng):
    patterns = []
    for _ in range(model.PATTERNS):
        length = int(rng.choice([3840, 3839, 2048, 1201, 139, 101]))
        patterns.append((int(rng.integers(1, length)), length, int(rng.integers(0, 1 << 16))))
    return patterns


def coupled_symbols(rng, patterns, symbols, length, gains, noise, qam_levels, qam_step, limit=32767):
    """Residual as each neighbor's covered sequence times its gain, plus noise."""
    result = []
    n = np.arange(length)
    for window_symbol in range(symbols):
        residual = rng.normal(0, noise / math.sqrt(2), length) + 1j * rng.normal(0, noise / math.sqrt(2), length)
        bins = n // 8
        for k, (root, size, cover) in enumerate(patterns):
            phase = root * n * (n + size % 2) % (2 * size)
            sign = -1 if (cover >> (window_symbol % 16)) & 1 else 1
            residual = residual + sign * gains[k][bins] * np.exp(-1j * np.pi * phase / size)
        residual = np.clip(np.round(residual.real), -limit - 1, limit) + 1j * np.clip(np.round(residual.imag), -limit - 1, limit)
        levels = (2 * rng.integers(0, qam_levels, (2, length)) - (qam_levels - 1)) * qam_step
        decided = levels[0] + 1j * levels[1]
        result.append((residual, decided, np.zeros(length, dtype=bool)))
    return result


def log_gains(rng, low, high, bins):
    magnitude = 10 ** rng.uniform(math.log10(low), math.log10(high), (model.PATTERNS, bins))
    return magnitude * np.exp(1j * rng.uniform(0, 2 * np.pi, (model.PATTERNS, bins)))


@test
def full_scale_255_symbols():
    rng = np.random.default_rng(11)
    totals = {"checked": 0, "worst": 0.0, "outside": 0}
    largest = 0
    # The noisiest run clips most residual components at the 16-bit limits.
    for noise in (8000, 20000, 40000):
        patterns = random_patterns(rng)
        gains = log_gains(rng, 50, 16000, 32)
        symbols = coupled_symbols(rng, patterns, 255, 256, gains, noise, 64, 32)
        window = compare_scaled(patterns, symbols, "full scale", totals)
        largest = max(largest, max(window["residual"]))
    note("full scale, 255 symbols: %d fields within %.3f step, %d outside the range, largest R %d"
         % (totals["checked"], totals["worst"], totals["outside"], largest))
    assert totals["checked"] > 700 and largest > 2 ** 31


@test
def small_signals_255_symbols():
    rng = np.random.default_rng(12)
    totals = {"checked": 0, "worst": 0.0, "outside": 0}
    for run in range(3):
        patterns = random_patterns(rng)
        gains = log_gains(rng, 1, 60, 32)
        # 16-QAM at step 83 gives a mean signal power just above 2^16.
        symbols = coupled_symbols(rng, patterns, 255, 256, gains, 66, 4, 83)
        compare_scaled(patterns, symbols, "small", totals)
    note("small signals, 255 symbols: %d fields within %.3f step, %d outside the range"
         % (totals["checked"], totals["worst"], totals["outside"]))
    assert totals["checked"] > 700


@test
def short_windows_scaled():
    rng = np.random.default_rng(13)
    totals = {"checked": 0, "worst": 0.0, "outside": 0}
    for run in range(12):
        patterns = random_patterns(rng)
        symbols_in_window = int(rng.integers(1, 17))
        gains = log_gains(rng, 3, 20000, 16)
        noise = 10 ** rng.uniform(2, 3.5)
        symbols = coupled_symbols(rng, patterns, symbols_in_window, 128, gains, noise, 32, 64)
        compare_scaled(patterns, symbols, "short", totals)
    note("1 to 16 symbols: %d fields within %.3f step, %d outside the range"
         % (totals["checked"], totals["worst"], totals["outside"]))


@test
def partial_bins_at_the_range_edge():
    # With 1 to 7 used subcarriers a close, the signal and residual words round
    # a pre-sum of only a few units at the edge of the range (4 units for one
    # subcarrier at 2^16), so one step is not held there. We bound it at two.
    rng = np.random.default_rng(5)
    totals = {"checked": 0, "worst": 0.0, "over_one": 0}
    for run in range(150):
        patterns = random_patterns(rng)
        used = int(rng.integers(1, 8))
        gains = log_gains(rng, 1, 100, 1)
        symbols = coupled_symbols(rng, patterns, int(rng.integers(1, 256)), used, gains, 66, 4, 83)
        count, signal, residual, correlation = unscaled(patterns, symbols)
        window = run_window(patterns, symbols).windows[0]
        n = count[0]
        if residual[0] * 256 / n < 2 ** 12 or signal[0] / n < 2 ** 16:
            continue
        for k in range(len(patterns)):
            got = window["results"][0][k]
            exact = exact_fields(n, signal[0], residual[0], correlation[(k, 0)])
            deviation = max(abs(got[0] - exact[0]), abs(got[1] - exact[1]))
            totals["checked"] += 1
            totals["worst"] = max(totals["worst"], deviation)
            totals["over_one"] += deviation > 1
    note("partial bins: %d fields, worst %.3f step, %d over one step"
         % (totals["checked"], totals["worst"], totals["over_one"]))
    assert totals["checked"] > 200 and totals["worst"] <= 2


@test
def longest_window_fits_its_words():
    # Every residual and decided component at its negative full scale, and the
    # residual coherent with pattern 0, for 255 symbols of 8 used subcarriers.
    length = 3840
    patterns = [(7, length, 0x5A3C)] + [(k + 2, 139, 0) for k in range(model.PATTERNS - 1)]
    corner = [(np.full(8, -32768 - 32768j), np.full(8, -2048 - 2048j), np.zeros(8, dtype=bool))] * 255
    window = run_window(patterns, corner).windows[0]
    assert window["count"][0] == 2040
    assert window["signal"][0] == 255 * 4096
    assert window["residual"][0] == 255 * 2 ** 24

    coherent = []
    for window_symbol in range(255):
        sign = -1 if (0x5A3C >> (window_symbol % 16)) & 1 else 1
        values = [sign * 32767 * cmath.exp(-1j * math.pi * model.closed_phase(7, length, n) / length) for n in range(8)]
        residual = np.array([complex(round(v.real), round(v.imag)) for v in values])
        coherent.append((residual, np.full(8, 2047 + 2047j), np.zeros(8, dtype=bool)))
    window = run_window(patterns, coherent).windows[0]
    magnitude = abs(complex(window["sum_i"][0][0], window["sum_q"][0][0]))
    ideal = 2040 * 32767 * model.AMPLITUDE / 128
    note("coherent full-scale sum after 255 symbols: %d, ideal %d, limit %d" % (magnitude, ideal, 2 ** 31))
    assert abs(magnitude / ideal - 1) < 0.002


# Bin rule, window sequence and registers

def stream(symbols, strobes=(), start=0):
    """Cycles from symbols given as strings: 'u' used, 'x' excluded, '.' idle."""
    cycles = []
    index = start
    for text in symbols:
        first = True
        for character in text:
            if character == ".":
                cycles.append(model.Cycle())
                continue
            cycles.append(model.Cycle(valid=1, sos=int(first), excl=int(character == "x"),
                                      index=index % 8192, res_i=100, res_q=-50, dec_i=300, dec_q=200))
            index += 1
            first = False
    for cycle, count in strobes:
        while len(cycles) <= cycle:
            cycles.append(model.Cycle())
        cycles[cycle] = cycles[cycle]._replace(strobe=1, sym_count=count)
    return cycles


def engine_for(cycles, timing=None):
    engine = model.Engine(timing)
    engine.write(model.CTRL, 1)
    engine.run(cycles)
    return engine


@test
def bins_close_on_last_and_flush():
    pre = "u" * 60
    # 17 used subcarriers close bins 0 and 1 as last closes and leave one in bin
    # 2, which flushes on the next ds_sos. The symbol of one used subcarrier then
    # flushes bin 0 one cycle later.
    engine = engine_for(stream([pre, "u" * 17, "u", "uxuxu", "xxx", "u" * 8, "u"], [(50, 5)]))
    window = engine.windows[0]
    assert window["bins"] == 3
    assert window["count"] == [8 + 1 + 3 + 8, 8, 1]


@test
def window_edges_take_their_own_bins():
    # The partial bin before the window closes on the opening ds_sos and is left
    # out. The last window symbol's partial bin closes on the closing ds_sos and
    # is counted. The strobe shares its cycle with a ds_sos, which does not open.
    pre = "u" * 51
    symbols = [pre, "u" * 75, "u" * 20, "u" * 33, "u" * 43, "u" * 90, "u"]
    engine = engine_for(stream(symbols, [(51, 3)]))
    window = engine.windows[0]
    assert window["open"] == 51 + 75
    assert window["bins"] == 6
    assert window["count"] == [24, 24, 20, 16, 9, 3]

    # A strobe one cycle before a ds_sos opens at that ds_sos.
    engine = engine_for(stream([pre, "u" * 9, "u"], [(50, 1)]))
    assert engine.windows[0]["open"] == 51 and engine.windows[0]["count"] == [8, 1]


@test
def excluded_window_reports_bin_zero():
    engine = engine_for(stream(["u" * 60, "xxxx", "x", "u"], [(50, 2)]))
    assert engine.windows[0]["bins"] == 1
    assert engine.beats == [(0, 0x00FF00FF00FF00FF), (1, 0x00FF00FF00FF00FF)]


@test
def drops_and_index_errors():
    engine = engine_for(stream(["u" * 60, "u" * 4200 + "x" * 10, "u"], [(50, 1)], start=8100))
    assert engine.windows[0]["bins"] == 512
    assert engine.counters[model.SUBC_DROPS] == 4200 - 4096
    assert engine.counters[model.INDEX_ERRORS] == 0
    assert len(engine.beats) == 512 * model.LANES

    cycles = stream(["uuuuu", "uuu.u", "uuuu"])
    cycles[2] = cycles[2]._replace(index=cycles[2].index + 2)
    cycles[6] = cycles[6]._replace(index=4000)
    cycles[10] = cycles[10]._replace(index=7)
    engine = engine_for(cycles)
    assert engine.counters[model.INDEX_ERRORS] == 5


@test
def strobe_outcomes():
    engine = engine_for(stream(["u" * 100, "u" * 16, "u"], [(50, 0), (60, 1), (61, 1), (100, 1), (105, 1)]))
    assert [outcome for _, outcome in engine.strobes] == ["dropped", "accepted", "dropped", "dropped", "dropped"]
    assert engine.counters[model.STROBE_DROPS] == 4

    engine = model.Engine()
    engine.run(stream(["u" * 100], [(60, 1)]))
    assert engine.strobes == [(60, "dropped")]

    # After a window, strobes are certain only outside the bounds.
    timing = model.Timing(early_slack=2, late_slack=32, report_stall=3, first_strobe=48)
    symbols = ["u" * 60, "u" * 16, "u" * 400]
    close = 76
    busy_min, busy_max, _ = timing.bounds(close, 2, 0)
    engine = engine_for(stream(symbols, [(50, 1), (busy_min - 1, 1), (busy_max, 1)]), timing)
    assert [outcome for _, outcome in engine.strobes] == ["accepted", "dropped", "accepted"]
    try:
        engine_for(stream(symbols, [(50, 1), (busy_min, 1)]), timing)
    except model.UncertainStrobe:
        pass
    else:
        raise AssertionError("strobe inside the readout bounds was not refused")


@test
def report_layout():
    results = [(k, 0x10 + k) for k in range(model.PATTERNS)]
    word = model.result_word(results)
    beats = model.report_beats([word, 0])
    assert [last for last, _ in beats] == [0, 0, 0, 1]
    for lane in range(model.LANES):
        for j in range(4):
            field = (beats[lane][1] >> (16 * j)) & 0xFFFF
            assert field == (4 * lane + j) | (0x10 + 4 * lane + j) << 8


@test
def registers():
    engine = model.Engine()
    assert engine.read(model.ID) == (0x16570208, False)
    assert engine.read(model.STATUS)[0] == 0x82
    assert engine.read(model.REVISION) == (0, False)
    assert engine.read(0x024) == (0, True)
    assert engine.write(model.ID, 5) and engine.write(model.LAST_BINS, 5)
    assert engine.write(model.REVISION, 5) and engine.read(model.REVISION) == (0, False)
    assert engine.write(model.pattern_address(3, model.LEN), 1)
    assert engine.read(model.pattern_address(3, model.LEN))[0] == model.LEN_RESET
    assert engine.read(model.pattern_address(7, model.SCALE))[0] == model.SCALE_RESET
    assert not engine.write(model.pattern_address(7, model.ROOT), 0xFFFFF)
    assert engine.read(model.pattern_address(7, model.ROOT))[0] == 0xFFF

    engine.counters[model.STROBE_DROPS] = model.COUNTER_MAX
    engine._count(model.STROBE_DROPS)
    assert engine.counters[model.STROBE_DROPS] == model.COUNTER_MAX
    assert not engine.write(model.STROBE_DROPS, 0x1234)
    assert engine.read(model.STROBE_DROPS)[0] == 0

    engine.write(model.CTRL, 1)
    engine.run(stream(["u" * 60], [(50, 3)]))
    assert engine.state == model.ARMED
    assert engine.write(model.pattern_address(0, model.COVER), 1)
    assert engine.read(model.STATUS)[0] == 0x84


@test
def stimulus_words_round_trip():
    rng = np.random.default_rng(14)
    for _ in range(2000):
        cycle = model.Cycle(
            valid=int(rng.integers(0, 2)), sos=int(rng.integers(0, 2)), excl=int(rng.integers(0, 2)),
            index=int(rng.integers(0, 8192)), res_i=int(rng.integers(-32768, 32768)),
            res_q=int(rng.integers(-32768, 32768)), dec_i=int(rng.integers(-2048, 2048)),
            dec_q=int(rng.integers(-2048, 2048)), strobe=int(rng.integers(0, 2)),
            sym_count=int(rng.integers(0, 256)))
        word = model.encode_cycle(cycle)
        assert word < 2 ** 81 and model.decode_cycle(word) == cycle
    word = model.encode_cycle(model.Cycle(valid=1, res_i=-1, dec_q=-2048, index=8191))
    assert word == (1 << 71) | 0xFFFF | (0x800 << 44) | (8191 << 56)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS), help="inject a wrong model constant")
    arguments = parser.parse_args()
    if arguments.fault:
        name, value = FAULTS[arguments.fault]
        setattr(model, name, value)
        print("fault: %s = %d" % (name, value))

    passed = 0
    failed = 0
    for function in TESTS:
        print(function.__name__)
        try:
            function()
        except Exception as error:
            failed += 1
            line = traceback.extract_tb(error.__traceback__)[-1]
            print("    FAIL %s line %d: %r" % (type(error).__name__, line.lineno, error))
        else:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
