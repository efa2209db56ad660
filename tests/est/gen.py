#!/usr/bin/env python3
"""Vectors and expected results for the estimator unit test."""

import argparse
import math
import os
import random
import re

OP_CYCLE = 0
OP_READOUT = 1
OP_RESET = 2
OP_END = 3

READY_ALWAYS = 0
READY_HALF = 1
READY_SPARSE = 2
READY_BURSTS = 3


def lanes_from_header(path):
    with open(path) as handle:
        match = re.search(r"`define\s+IGS_LANES\s+(\d+)", handle.read())
    return int(match.group(1))


# Result arithmetic

T_TABLE = [math.floor(128 * math.log2(1 + m / 256) + 0.5) for m in range(256)]
HQ_TABLE = [math.floor(40 * math.log10(1 + 10 ** (-k / 40)) + 0.5) for k in range(64)]
LA2 = 2816


def lg(x):
    assert x >= 1
    e = x.bit_length() - 1
    if e >= 8:
        m = (x >> (e - 8)) % 256
    else:
        m = (x << (8 - e)) % 256
    return 128 * e + T_TABLE[m]


def qdb(d):
    assert d >= 0
    return (d * 6165 + 32768) >> 16


def hq(k):
    return HQ_TABLE[k] if k < 64 else 0


def bin_results(n, s, r, ci, cq):
    """Returns (INT, MC, category tags) of one pattern."""
    a = abs(ci)
    b = abs(cq)
    length = max(a, b).bit_length()
    sh = max(0, length - 16)
    a2 = a >> sh
    b2 = b >> sh
    msq = a2 * a2 + b2 * b2
    tags = []
    if n == 0 or msq == 0:
        tags.append("n0" if n == 0 else "c0")
        return 255, 0, tags
    lgm = lg(msq) + 256 * sh
    if s == 0:
        int_field = 0
        tags.append("s0")
    else:
        di = lg(s) + lg(n) + LA2 + 1024 - lgm
        if di <= 0:
            int_field = 0
            tags.append("int_le0")
        else:
            int_field = min(255, qdb(di))
            tags.append("int_sat" if qdb(di) > 255 else "int_mid")
    if r == 0:
        mer_field = 255
        tags.append("r0")
    else:
        dx = 512 + lgm - lg(n) - LA2 - lg(r)
        z = qdb(abs(dx))
        if dx >= 0:
            mer_field = min(255, z + hq(z))
            tags.append("mc_sat" if z + hq(z) > 255 else "mc_pos")
        else:
            mer_field = hq(z)
            tags.append("mc_neg_hq" if hq(z) > 0 else "mc_neg_zero")
    if sh > 0:
        tags.append("shifted")
    return int_field, mer_field, tags


# Stream model

class Model:
    def __init__(self):
        self.bank = {}
        self.open_sp = []
        self.open_rp = []

    def close(self, bin_number, in_window):
        if in_window:
            sp = sum(self.open_sp)
            rp = sum(self.open_rp)
            n, s, r = self.bank.get(bin_number, (0, 0, 0))
            n += len(self.open_sp)
            s += (sp + 2 ** 13) >> 14
            r += (rp + 2 ** 9) >> 10
            self.bank[bin_number] = (n, s, r)
        self.open_sp = []
        self.open_rp = []

    def cycle(self, valid, last, flush, win, bin_number, ri, rq, di, dq):
        if flush:
            self.close(bin_number, win)
        if valid:
            self.open_sp.append(di * di + dq * dq)
            self.open_rp.append(ri * ri + rq * rq)
        if last:
            self.close(bin_number, win)

    def reset(self):
        self.bank = {}
        self.open_sp = []
        self.open_rp = []


class Builder:
    def __init__(self, seed, lanes):
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.model = Model()
        self.ops = []
        self.slice_words = []
        self.power_words = []
        self.beats = []
        self.tags = {}
        self.window_bins = set()
        self.last_bin_open = None
        self.readouts = 0

    # Stream ops

    def emit(self, valid=0, last=0, flush=0, win=0, bin_number=0, ri=0, rq=0, di=0, dq=0):
        if valid or last or flush:
            self.model.cycle(valid, last, flush, win, bin_number, ri, rq, di, dq)
        if (last or flush) and win:
            self.window_bins.add(bin_number)
        word = (valid << 68) | (last << 67) | (flush << 66) | (win << 65)
        word |= (bin_number & 0x1FF) << 56
        word |= (ri & 0xFFFF) << 40
        word |= (rq & 0xFFFF) << 24
        word |= (di & 0xFFF) << 12
        word |= dq & 0xFFF
        self.ops.append((OP_CYCLE << 76) | word)

    def idle(self, cycles):
        for _ in range(cycles):
            self.emit()

    def subcarrier(self, scale_res, scale_dec):
        rng = self.rng
        ri = max(-32768, min(32767, int(rng.gauss(0, scale_res))))
        rq = max(-32768, min(32767, int(rng.gauss(0, scale_res))))
        di = rng.choice([-1, 1]) * rng.randrange(0, scale_dec + 1)
        dq = rng.choice([-1, 1]) * rng.randrange(0, scale_dec + 1)
        return ri, rq, max(-2048, min(2047, di)), max(-2048, min(2047, dq))

    def close_bin(self, bin_number, win, data, kind, gap):
        """Sends one close of bin_number carrying data (a list of subcarriers).

        kind 'last' marks the last subcarrier, 'flush' closes on a following
        cycle. A flush carries no data of its own here.
        """
        for index, (ri, rq, di, dq) in enumerate(data):
            is_last = kind == "last" and index == len(data) - 1
            self.emit(1, int(is_last), 0, win if is_last else 0, bin_number if is_last else 0,
                      ri, rq, di, dq)
            if not is_last and self.rng.random() < 0.2:
                self.idle(1)
        if kind == "flush":
            self.idle(self.rng.randrange(0, 3))
            self.emit(0, 0, 1, win, bin_number)
        self.idle(gap)

    def short_symbols(self, bin_number, repeats, scale_res, scale_dec):
        """Closes of one bin on consecutive cycles: each flush carries the
        first subcarrier of the next partial bin, as after very short symbols."""
        first = self.subcarrier(scale_res, scale_dec)
        self.emit(1, 0, 0, 0, 0, *first)
        for _ in range(repeats):
            data = self.subcarrier(scale_res, scale_dec)
            self.emit(1, 0, 1, 1, bin_number, *data)
        self.emit(0, 0, 1, 1, bin_number)
        self.idle(4)

    def out_of_window(self, count):
        for _ in range(count):
            bin_number = self.rng.randrange(0, 512)
            data = [self.subcarrier(3000, 1500) for _ in range(self.rng.randrange(1, 9))]
            self.close_bin(bin_number, 0, data, self.rng.choice(["last", "flush"]), 4)

    # Readout

    def readout(self, ready_mode, c_plan=None):
        bins = max(self.window_bins) + 1 if self.window_bins else 1
        for bin_number in self.model.bank:
            assert bin_number < bins
        self.idle(10)
        self.ops.append((OP_READOUT << 76) | (ready_mode << 12) | bins)
        for bin_number in range(bins):
            n, s, r = self.model.bank.get(bin_number, (0, 0, 0))
            assert n < 2 ** 11 and s < 2 ** 21 and r < 2 ** 32
            self.power_words.append((n << 53) | (s << 32) | r)
            patterns = []
            for pattern in range(4 * self.lanes):
                if c_plan is not None:
                    ci, cq = c_plan(bin_number, pattern, n, s, r)
                else:
                    ci, cq = self.random_c(n, s, r)
                patterns.append((ci, cq))
            for lane in range(self.lanes):
                word = 0
                for slice_number in range(4):
                    ci, cq = patterns[4 * lane + slice_number]
                    word |= (((cq & 0xFFFFFFFF) << 32) | (ci & 0xFFFFFFFF)) << (64 * slice_number)
                self.slice_words.append(word)
            for lane in range(self.lanes):
                beat = 0
                for slice_number in range(4):
                    ci, cq = patterns[4 * lane + slice_number]
                    int_field, mer_field, tags = bin_results(n, s, r, ci, cq)
                    for tag in tags:
                        self.tags[tag] = self.tags.get(tag, 0) + 1
                    beat |= ((mer_field << 8) | int_field) << (16 * slice_number)
                last = int(bin_number == bins - 1 and lane == self.lanes - 1)
                self.beats.append((last << 64) | beat)
        self.model.bank = {}
        self.window_bins = set()
        self.readouts += 1

    def random_c(self, n, s, r):
        """A sum near one of the decision points of INT or MC, or anywhere."""
        rng = self.rng
        choice = rng.random()
        if n == 0 or choice < 0.15:
            magnitude = int(2 ** rng.uniform(0, 31.5))
        else:
            if choice < 0.55 and s > 0:
                target = lg(s) + lg(n) + LA2 + 1024 + rng.randrange(-700, 300)
            elif r > 0:
                target = lg(n) + LA2 + lg(r) - 512 + rng.randrange(-900, 500)
            else:
                target = rng.randrange(0, 8000)
            target = max(0, min(target, 8100))
            magnitude = int(2 ** (target / 256.0))
        magnitude = min(magnitude, 2 ** 31)
        angle = rng.uniform(0, 2 * math.pi)
        ci = int(magnitude * math.cos(angle))
        cq = int(magnitude * math.sin(angle))
        ci = max(-2 ** 31, min(2 ** 31 - 1, ci))
        cq = max(-2 ** 31, min(2 ** 31 - 1, cq))
        return ci, cq

    def reset(self, after_beats, length=8):
        self.ops.append((OP_RESET << 76) | (after_beats << 12) | length)
        self.model.reset()
        self.window_bins = set()

    def end(self):
        self.ops.append(OP_END << 76)

    # Windows

    def random_window(self, bins, closes_per_bin, skip=0.0, realistic=True):
        rng = self.rng
        order = []
        for bin_number in bins:
            if rng.random() < skip:
                continue
            order.extend([bin_number] * rng.randrange(1, closes_per_bin + 1))
        rng.shuffle(order)
        scales = {b: (int(2 ** rng.uniform(4, 14.5)), int(2 ** rng.uniform(3, 11)))
                  for b in bins}
        for bin_number in order:
            scale_res, scale_dec = scales[bin_number]
            roll = rng.random()
            if realistic and roll < 0.1:
                self.short_symbols(bin_number, rng.randrange(2, 6), scale_res, scale_dec)
                continue
            count = 8 if roll < 0.5 else rng.randrange(1, 9)
            data = [self.subcarrier(scale_res, scale_dec) for _ in range(count)]
            kind = "last" if count == 8 or rng.random() < 0.3 else "flush"
            self.close_bin(bin_number, 1, data, kind, rng.randrange(4, 7))
            if rng.random() < 0.1:
                self.out_of_window(1)


def build(seed, lanes):
    work = Builder(seed, lanes)
    rng = work.rng

    # Window 0: random bins, half-rate sink
    work.out_of_window(3)
    work.random_window(range(24), 3, skip=0.1)
    work.readout(READY_HALF)

    # Window 1: special cases, accumulated while window 0 reports
    def full_scale(bin_number, closes):
        for _ in range(closes):
            data = [(-32768, -32768, -2048, -2048)] * 8
            work.close_bin(bin_number, 1, data, "last", 0)

    full_scale(0, 255)
    work.idle(5)
    data = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000), 0, 0) for _ in range(8)]
    work.close_bin(2, 1, data, "last", 5)
    data = [(0, 0, rng.randrange(-2000, 2000), rng.randrange(-2000, 2000)) for _ in range(5)]
    work.close_bin(3, 1, data, "flush", 5)
    work.close_bin(4, 1, [(0, 0, 0, 0)] * 3, "flush", 5)
    work.close_bin(5, 1, [(40, 0, 128, 0)], "last", 5)
    work.close_bin(6, 1, [(-32768, 32767, 2047, -2048)] * 8, "last", 5)
    work.random_window(range(7, 12), 2)
    work.close_bin(12, 1, [(20, -20, 100, 100)] * 2, "flush", 5)

    special = [
        (0, 0), (1, 0), (0, -1), (-2 ** 31, -2 ** 31), (2 ** 31 - 1, -2 ** 31),
        (2 ** 31 - 1, 2 ** 31 - 1), (-1, -1), (65535, 0), (65536, 0), (-65536, 65535),
        (123456789, -987654321), (3, 4),
    ]

    def special_plan(bin_number, pattern, n, s, r):
        if bin_number in (0, 1, 5, 6, 12):
            return special[(bin_number * 3 + pattern) % len(special)]
        return work.random_c(n, s, r)

    work.readout(READY_ALWAYS, special_plan)

    # Window 2: every bin up to 511, bursty sink
    work.random_window(range(512), 1, skip=0.3, realistic=False)
    work.close_bin(511, 1, [work.subcarrier(500, 300) for _ in range(4)], "flush", 5)
    work.readout(READY_BURSTS)

    # Window 3: nothing in the window, bin 0 alone, sparse sink
    work.out_of_window(6)
    work.readout(READY_SPARSE)

    # Window 4: cut by a core reset in its report
    work.random_window(range(10), 2)
    work.readout(READY_HALF)
    work.reset(after_beats=7)

    # Window 5: a reset in mid-accumulation drops the sums before it
    work.random_window(range(8), 2)
    work.reset(after_beats=0)
    work.random_window(range(9), 2)
    work.readout(READY_HALF)

    # Window 6: more random bins, fast sink
    work.random_window(range(40), 4, skip=0.05)
    work.readout(READY_ALWAYS)

    work.end()
    return work


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--params", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    lanes = lanes_from_header(args.params)
    work = build(args.seed, lanes)

    needed = ["n0", "c0", "s0", "r0", "int_le0", "int_mid", "int_sat", "mc_pos", "mc_sat",
              "mc_neg_hq", "mc_neg_zero", "shifted"]
    missing = [tag for tag in needed if work.tags.get(tag, 0) == 0]

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "ops.hex"), work.ops, 20)
    write_hex(os.path.join(args.out, "slice.hex"), work.slice_words, 64)
    write_hex(os.path.join(args.out, "power.hex"), work.power_words, 16)
    write_hex(os.path.join(args.out, "beats.hex"), work.beats, 17)
    sizes = [len(work.ops), len(work.slice_words), len(work.power_words), len(work.beats),
             work.readouts]
    write_hex(os.path.join(args.out, "sizes.hex"), sizes, 8)
    print("ops %d, readouts %d, beats %d" % (len(work.ops), work.readouts, len(work.beats)))
    print("cases " + ", ".join("%s %d" % (tag, work.tags[tag]) for tag in sorted(work.tags)))
    if missing:
        print("FAIL: stimulus misses " + ", ".join(missing))
        raise SystemExit(1)


if __name__ == "__main__":
    main()
