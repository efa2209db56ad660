"""Bit-exact functional model of the interference group sounding engine."""

import math
import os
import sys
from collections import namedtuple

LANES = 2
PATTERNS = 4 * LANES
BINS = 512
BIN_SIZE = 8
INDEX_MODULUS = 8192
COUNTER_MAX = 0xFFFF

AMPLITUDE = 2047
ANGLE_SHIFT = 14
PRODUCT_SHIFT = 7
SIGNAL_SHIFT = 14
RESIDUAL_SHIFT = 10
LA2 = 2816
QDB_FACTOR = 6165
SATURATED = 255

# Register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
STROBE_DROPS = 0x00C
SUBC_DROPS = 0x010
INDEX_ERRORS = 0x014
WINDOWS = 0x018
LAST_BINS = 0x01C
REVISION = 0x020
PATTERN_BASE = 0x100
PATTERN_STRIDE = 0x10
ROOT = 0x0
LEN = 0x4
SCALE = 0x8
COVER = 0xC

COUNTERS = (STROBE_DROPS, SUBC_DROPS, INDEX_ERRORS, WINDOWS)
ID_VALUE = (0x1657 << 16) | (LANES << 8) | PATTERNS
# Metal revision of this release, set by tie cells
REVISION_VALUE = 0
ROOT_RESET = 1
LEN_RESET = 3
SCALE_RESET = 2796203
COVER_RESET = 0

IDLE = "IDLE"
ARMED = "ARMED"
ACCUM = "ACCUM"

# Tables
SIN = [math.floor(AMPLITUDE * math.sin(math.pi * k / 512) + 0.5) for k in range(257)]
LG_TABLE = [math.floor(128 * math.log2(1 + m / 256) + 0.5) for m in range(256)]
HQ = [math.floor(40 * math.log10(1 + 10 ** (-k / 40)) + 0.5) for k in range(64)]


def pattern_address(pattern, field):
    return PATTERN_BASE + PATTERN_STRIDE * pattern + field


def scale_for(length):
    return (2 ** 24 + length) // (2 * length)


# Reference generator

def closed_phase(root, length, n):
    cf = length % 2
    return root * n * (n + cf) % (2 * length)


class PhaseGenerator:
    def __init__(self, root, length):
        self.modulus = 2 * length
        self.first_step = root * (1 + length % 2) % self.modulus
        self.step_increment = 2 * root % self.modulus
        self.restart()

    def restart(self):
        self.phase = 0
        self.step = self.first_step

    def next(self):
        phase = self.phase
        self.phase = (self.phase + self.step) % self.modulus
        self.step = (self.step + self.step_increment) % self.modulus
        return phase


def angle(phase, scale):
    return ((phase * scale + (1 << (ANGLE_SHIFT - 1))) >> ANGLE_SHIFT) % 1024


def reference(phase, scale):
    a = angle(phase, scale)
    quadrant = a >> 8
    r = a % 256
    if quadrant == 0:
        cosine, sine = SIN[256 - r], SIN[r]
    elif quadrant == 1:
        cosine, sine = -SIN[r], SIN[256 - r]
    elif quadrant == 2:
        cosine, sine = -SIN[256 - r], -SIN[r]
    else:
        cosine, sine = SIN[r], -SIN[256 - r]
    return cosine, -sine


def cover_negates(cover, window_symbol):
    return (cover >> (window_symbol % 16)) & 1 == 1


# Slice and estimator arithmetic

def scaled_product(res_i, res_q, ref_i, ref_q):
    half = 1 << (PRODUCT_SHIFT - 1)
    product_i = res_i * ref_i + res_q * ref_q
    product_q = res_q * ref_i - res_i * ref_q
    return (product_i + half) >> PRODUCT_SHIFT, (product_q + half) >> PRODUCT_SHIFT


def signal_increment(signal_presum):
    return (signal_presum + (1 << (SIGNAL_SHIFT - 1))) >> SIGNAL_SHIFT


def residual_increment(residual_presum):
    return (residual_presum + (1 << (RESIDUAL_SHIFT - 1))) >> RESIDUAL_SHIFT


# Results

def lg(x):
    e = x.bit_length() - 1
    if e >= 8:
        m = (x >> (e - 8)) % 256
    else:
        m = (x << (8 - e)) % 256
    return 128 * e + LG_TABLE[m]


def normalized_square(sum_i, sum_q):
    a = abs(sum_i)
    b = abs(sum_q)
    shift = max(0, max(a, b).bit_length() - 16)
    square = (a >> shift) ** 2 + (b >> shift) ** 2
    if square == 0:
        return 0, None
    return square, lg(square) + 256 * shift


def qdb(d):
    return (d * QDB_FACTOR + 32768) >> 16


def hq(k):
    return HQ[k] if k < 64 else 0


def bin_result(count, signal, residual, sum_i, sum_q, paths=None):
    """Returns (INT, MC) of one pattern in one bin and adds the branches taken to paths."""
    square, lgm = normalized_square(sum_i, sum_q)

    if count == 0 or square == 0:
        if paths is not None:
            paths.add("n=0" if count == 0 else "C=0")
        return SATURATED, 0

    if signal == 0:
        interference = 0
        branch = "S=0"
    else:
        di = lg(signal) + lg(count) + LA2 + 1024 - lgm
        if di <= 0:
            interference = 0
            branch = "INT=0"
        else:
            interference = min(SATURATED, qdb(di))
            branch = "INT=255" if interference == SATURATED else "INT"

    if residual == 0:
        mer_cost = SATURATED
        mer_branch = "R=0"
    else:
        dx = 512 + lgm - lg(count) - LA2 - lg(residual)
        z = qdb(abs(dx))
        if dx >= 0:
            mer_cost = min(SATURATED, z + hq(z))
        else:
            mer_cost = hq(z)
        if mer_cost == SATURATED:
            mer_branch = "MC=255"
        elif mer_cost == 0:
            mer_branch = "MC=0"
        else:
            mer_branch = "MC"

    if paths is not None:
        paths.add(branch)
        paths.add(mer_branch)
    return interference, mer_cost


def result_word(results):
    word = 0
    for k, (interference, mer_cost) in enumerate(results):
        word |= (interference | mer_cost << 8) << (16 * k)
    return word


def report_beats(result_words):
    beats = []
    bins = len(result_words)
    for b, word in enumerate(result_words):
        for lane in range(LANES):
            last = b == bins - 1 and lane == LANES - 1
            beats.append((int(last), (word >> (64 * lane)) & (2 ** 64 - 1)))
    return beats


# Stream cycle

Cycle = namedtuple(
    "Cycle",
    "valid sos excl index res_i res_q dec_i dec_q strobe sym_count",
    defaults=(0,) * 10,
)

STIM_FIELDS = (
    ("res_i", 0, 16, True),
    ("res_q", 16, 16, True),
    ("dec_i", 32, 12, True),
    ("dec_q", 44, 12, True),
    ("index", 56, 13, False),
    ("sos", 69, 1, False),
    ("excl", 70, 1, False),
    ("valid", 71, 1, False),
    ("strobe", 72, 1, False),
    ("sym_count", 73, 8, False),
)


def encode_cycle(cycle):
    word = 0
    for name, low, width, signed in STIM_FIELDS:
        value = getattr(cycle, name)
        limit = 1 << width
        if signed:
            assert -(limit >> 1) <= value < (limit >> 1), (name, value)
        else:
            assert 0 <= value < limit, (name, value)
        word |= (value % limit) << low
    return word


def decode_cycle(word):
    values = {}
    for name, low, width, signed in STIM_FIELDS:
        value = (word >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    return Cycle(**values)


# Window timing bounds

# The model has no pipeline timing, so it cannot tell when readout or a report
# ends. A strobe that falls between the earliest and the latest possible end is
# refused with UncertainStrobe rather than guessed.
class UncertainStrobe(Exception):
    pass


class Timing:
    """Bounds of DONE, RO_READ and RO_REPORT in stream cycles, with margins.

    The defaults are the bare bounds of the specification. The slacks widen
    them for pipeline offsets between the stream input and the sequencer,
    report_stall scales the ready-high report length for rpt_ready stalls, and
    no strobe is certain before first_strobe (generators rebuilding).
    """

    def __init__(self, early_slack=0, late_slack=0, report_stall=1, first_strobe=0):
        self.early_slack = early_slack
        self.late_slack = late_slack
        self.report_stall = report_stall
        self.first_strobe = first_strobe

    def bounds(self, close_cycle, bins, report_end_max):
        """Returns (earliest end, latest end) of DONE plus RO_READ, and the latest report end."""
        start_min = close_cycle + 8
        start_max = max(close_cycle + 8, report_end_max) + self.late_slack
        busy_min = start_min + 2 * LANES * bins - self.early_slack
        busy_max = start_max + 12 * bins + 64
        report_end = busy_max + self.report_stall * (LANES * bins + 16)
        return busy_min, busy_max, report_end


# Engine

class Engine:
    def __init__(self, timing=None):
        self.timing = timing or Timing()
        self.ctrl = 0
        self.roots = [ROOT_RESET] * PATTERNS
        self.lengths = [LEN_RESET] * PATTERNS
        self.scales = [SCALE_RESET] * PATTERNS
        self.covers = [COVER_RESET] * PATTERNS
        self.counters = {address: 0 for address in COUNTERS}
        self.last_bins = 0

        self.state = IDLE
        self.arm_cycle = -1
        self.window_length = 0
        self.window_symbol = 0
        self.window_bins = 0
        self.busy_min = 0
        self.busy_max = 0
        self.report_end_max = 0
        self.strobes = []
        self.closes = []
        self.windows = []
        self.beats = []
        self.cycle = 0

        self.symbol_started = False
        self.previous_index = 0
        self.used = 0
        self.open_count = 0
        self.open_bin = 0
        self.open_flag = False
        self.open_symbol = 0
        self.presum_i = [0] * PATTERNS
        self.presum_q = [0] * PATTERNS
        self.signal_presum = 0
        self.residual_presum = 0
        self.generators = None

        self.sum_i = [[0] * BINS for _ in range(PATTERNS)]
        self.sum_q = [[0] * BINS for _ in range(PATTERNS)]
        self.count = [0] * BINS
        self.signal = [0] * BINS
        self.residual = [0] * BINS

    # Registers

    def write(self, address, data):
        """APB write, returning the apb_slverr flag."""
        if address == CTRL:
            self.ctrl = data & 1
            return False
        if address in COUNTERS:
            self.counters[address] = 0
            return False
        if PATTERN_BASE <= address < PATTERN_BASE + PATTERN_STRIDE * PATTERNS and address % 4 == 0:
            if self.state in (ARMED, ACCUM):
                return True
            pattern, field = divmod(address - PATTERN_BASE, PATTERN_STRIDE)
            if field == ROOT:
                self.roots[pattern] = data & 0xFFF
            elif field == LEN:
                if data & 0xFFF < 2:
                    return True
                self.lengths[pattern] = data & 0xFFF
            elif field == SCALE:
                self.scales[pattern] = data & 0x7FFFFF
            else:
                self.covers[pattern] = data & 0xFFFF
            self.generators = None
            return False
        return True

    def read(self, address):
        """APB read after the stream has ended, returning (data, apb_slverr)."""
        if address == ID:
            return ID_VALUE, False
        if address == CTRL:
            return self.ctrl, False
        if address == STATUS:
            status = 1 << 7
            status |= {IDLE: 1 << 1, ARMED: 1 << 2, ACCUM: 1 << 3}[self.state]
            return status, False
        if address in COUNTERS:
            return self.counters[address], False
        if address == LAST_BINS:
            return self.last_bins, False
        if address == REVISION:
            return REVISION_VALUE, False
        if PATTERN_BASE <= address < PATTERN_BASE + PATTERN_STRIDE * PATTERNS and address % 4 == 0:
            pattern, field = divmod(address - PATTERN_BASE, PATTERN_STRIDE)
            table = {ROOT: self.roots, LEN: self.lengths, SCALE: self.scales, COVER: self.covers}
            return table[field][pattern], False
        return 0, True

    def _count(self, address):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + 1)

    # Stream

    def run(self, cycles):
        for cycle in cycles:
            self.step(cycle)
        return self.beats

    def step(self, cycle):
        if self.generators is None:
            self._build_generators()
        t = self.cycle
        accepted = False
        if cycle.strobe:
            accepted = self._strobe(t, cycle.sym_count)
        if cycle.valid:
            self._subcarrier(t, cycle)
        if accepted:
            self.state = ARMED
            self.arm_cycle = t
            self.window_length = cycle.sym_count
        self.cycle += 1

    def _build_generators(self):
        self.generators = [PhaseGenerator(self.roots[k], self.lengths[k]) for k in range(PATTERNS)]
        self.references = []
        for k in range(PATTERNS):
            table = [reference(p, self.scales[k]) for p in range(2 * self.lengths[k])]
            self.references.append(table)

    def _strobe(self, t, sym_count):
        if not self.ctrl & 1 or sym_count == 0 or self.state != IDLE or t < self.busy_min:
            outcome = "dropped"
        elif t >= self.busy_max and t >= self.timing.first_strobe:
            outcome = "accepted"
        else:
            raise UncertainStrobe(
                "strobe at cycle %d: certain drop before %d, certain accept from %d"
                % (t, self.busy_min, max(self.busy_max, self.timing.first_strobe))
            )
        self.strobes.append((t, outcome))
        if outcome == "dropped":
            self._count(STROBE_DROPS)
        return outcome == "accepted"

    def _subcarrier(self, t, cycle):
        if cycle.sos:
            self._flush()
            self.symbol_started = True
            self.used = 0
            for generator in self.generators:
                generator.restart()
            self._window_sos(t)
        elif self.symbol_started and cycle.index != (self.previous_index + 1) % INDEX_MODULUS:
            self._count(INDEX_ERRORS)
        self.previous_index = cycle.index

        phases = [generator.next() for generator in self.generators]
        if cycle.excl:
            return

        b, position = divmod(self.used, BIN_SIZE)
        self.used += 1
        if b >= BINS:
            self._count(SUBC_DROPS)
            return

        if position == 0:
            in_window = self.state == ACCUM
            self.open_bin = b
            self.open_flag = in_window
            self.open_symbol = self.window_symbol if in_window else 0
            self.presum_i = [0] * PATTERNS
            self.presum_q = [0] * PATTERNS
            self.signal_presum = 0
            self.residual_presum = 0

        for k in range(PATTERNS):
            ref_i, ref_q = self.references[k][phases[k]]
            if cover_negates(self.covers[k], self.open_symbol):
                ref_i, ref_q = -ref_i, -ref_q
            product_i, product_q = scaled_product(cycle.res_i, cycle.res_q, ref_i, ref_q)
            self.presum_i[k] += product_i
            self.presum_q[k] += product_q
        self.signal_presum += cycle.dec_i ** 2 + cycle.dec_q ** 2
        self.residual_presum += cycle.res_i ** 2 + cycle.res_q ** 2
        self.open_count = position + 1

        if position == BIN_SIZE - 1:
            self._close()

    def _flush(self):
        if 0 < self.open_count < BIN_SIZE:
            self._close()

    def _close(self):
        b = self.open_bin
        count = self.open_count
        self.open_count = 0
        self.closes.append((self.cycle, b, self.open_flag))
        if not self.open_flag:
            return
        for k in range(PATTERNS):
            self.sum_i[k][b] += self.presum_i[k]
            self.sum_q[k][b] += self.presum_q[k]
            assert -(2 ** 31) <= self.sum_i[k][b] < 2 ** 31
            assert -(2 ** 31) <= self.sum_q[k][b] < 2 ** 31
        self.count[b] += count
        self.signal[b] += signal_increment(self.signal_presum)
        self.residual[b] += residual_increment(self.residual_presum)
        assert self.count[b] < 2 ** 11 and self.signal[b] < 2 ** 21 and self.residual[b] < 2 ** 32
        self.window_bins = max(self.window_bins, b + 1)

    def _window_sos(self, t):
        if self.state == ARMED and t > self.arm_cycle:
            self.state = ACCUM
            self.window_symbol = 0
            self.window_bins = 0
            self.window_open_cycle = t
        elif self.state == ACCUM:
            self.window_symbol += 1
            if self.window_symbol == self.window_length:
                self._window_end(t)

    def _window_end(self, t):
        self.state = IDLE
        self.window_symbol = 0
        bins = max(1, self.window_bins)
        paths = set()
        words = []
        results = []
        for b in range(bins):
            row = [
                bin_result(self.count[b], self.signal[b], self.residual[b],
                           self.sum_i[k][b], self.sum_q[k][b], paths)
                for k in range(PATTERNS)
            ]
            results.append(row)
            words.append(result_word(row))
        self.windows.append({
            "open": self.window_open_cycle,
            "close": t,
            "symbols": self.window_length,
            "bins": bins,
            "count": self.count[:bins],
            "signal": self.signal[:bins],
            "residual": self.residual[:bins],
            "sum_i": [row[:bins] for row in self.sum_i],
            "sum_q": [row[:bins] for row in self.sum_q],
            "results": results,
            "paths": paths,
        })
        self.beats.extend(report_beats(words))
        self.last_bins = bins
        self._count(WINDOWS)

        # Readout reads and clears every word below B, and no other word was written.
        for k in range(PATTERNS):
            self.sum_i[k] = [0] * BINS
            self.sum_q[k] = [0] * BINS
        self.count = [0] * BINS
        self.signal = [0] * BINS
        self.residual = [0] * BINS

        self.busy_min, self.busy_max, self.report_end_max = self.timing.bounds(
            t, bins, self.report_end_max)


# Case files

HEADER = "// generated by model/gen_cases.py, do not edit"


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    count = values[0]
    assert count == len(values) - 1, "%s: count %d, entries %d" % (path, count, len(values) - 1)
    return values[1:]


def run_case(directory, timing=None):
    """Runs a case from its files and returns the beats and reads the model predicts."""
    engine = Engine(timing)
    for value in read_hex(os.path.join(directory, "cfg.hex")):
        assert not engine.write((value >> 32) & 0xFFF, value & 0xFFFFFFFF)
    engine.run(decode_cycle(word) for word in read_hex(os.path.join(directory, "stim.hex")))
    reads = []
    for value in read_hex(os.path.join(directory, "chk.hex")):
        address = (value >> 32) & 0xFFF
        reads.append((address, engine.read(address)[0]))
    return engine.beats, reads


def compare_case(directory):
    beats, reads = run_case(directory)
    expected_beats = [(value >> 64, value & (2 ** 64 - 1)) for value in read_hex(os.path.join(directory, "exp.hex"))]
    expected_reads = [((value >> 32) & 0xFFF, value & 0xFFFFFFFF) for value in read_hex(os.path.join(directory, "chk.hex"))]
    errors = 0
    if beats != expected_beats:
        errors += 1
        print("%s: report differs (%d beats, %d expected)" % (directory, len(beats), len(expected_beats)))
    if reads != expected_reads:
        errors += 1
        print("%s: register reads differ" % directory)
    return errors


def main(arguments):
    errors = 0
    for directory in arguments:
        case_errors = compare_case(directory)
        print("%s: %s" % (directory, "match" if case_errors == 0 else "MISMATCH"))
        errors += case_errors
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
