#!/usr/bin/env python3
"""Bit-exact model of Hornpipe-FDE at the ports of fde_top.

The arithmetic follows the Function section of the specification step by step,
in plain Python integers, so every rounding can be read off the code. The port
model plays the four stimulus streams of a test case, with barriers as full
synchronization points, and returns the items that each equalized link must
carry. Run without arguments it tests itself, and given case folders it checks
their expected outputs against a fresh run.
"""

import cmath
import random
import sys
from pathlib import Path

import numpy

BINS = 512
CHANNELS = 4

KIND_DATA = 0
KIND_PILOT = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

OP_TABLE = 0x01
OP_NOISE = 0x02
OP_ENABLE = 0x03

EVENT_FRAME_START = 0
EVENT_LOCK_LOST = 1

LABELS = ("A1", "B1", "A2", "B2")

# A B block that starts this few data items after its estimate could race the
# last response writes, so the model refuses such a stream.
MIN_ITEMS_AFTER_ESTIMATE = 64

# Output error against a floating-point inverse of G, times the smallest eigenvalue of G, that the
# self-test accepts (LSB)
FLOAT_TOLERANCE = 3

# Clock cycles after a front-end reset from which a report is surely kept and the frame numbering
# is surely marked unknown
FE_RESET_SETTLE = 64


class Unspecified(Exception):
    """Stimulus whose outcome the interface leaves open or timing-dependent."""


# Operators

def rnd(v, k):
    return (v + (1 << (k - 1))) >> k


def sat16(v):
    return max(-32768, min(32767, v))


# Equalized bins only, so that the detector's -X and conj(X) of a saturated bin fit in 16 bits
def sat16s(v):
    return max(-32767, min(32767, v))


def sat22(v):
    return max(-(1 << 21), min((1 << 21) - 1, v))


def avg(a, b):
    return (a + b + 1) >> 1


# Complex helpers, values as (real, imaginary) integer pairs

def cmul(p, q):
    return (p[0] * q[0] - p[1] * q[1], p[0] * q[1] + p[1] * q[0])


def cmul_conj(p, q):
    """conj(p) q"""
    return (p[0] * q[0] + p[1] * q[1], p[0] * q[1] - p[1] * q[0])


def conj(p):
    return (p[0], -p[1])


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def unpack(word):
    return (signed16(word >> 16), signed16(word))


def pack(p):
    return ((p[0] & 0xFFFF) << 16) | (p[1] & 0xFFFF)


def response_word(h1, h2):
    return (pack(h1) << 32) | pack(h2)


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise AssertionError(f"{name} = {value} outside [{low}, {high}]")


# Channel estimate

def pilot_product(r, t):
    real = r[0] * t[0] - r[1] * t[1]
    imag = r[0] * t[1] + r[1] * t[0]
    return (sat16(rnd(real, 14)), sat16(rnd(imag, 14)))


def interpolate(q):
    """Returns the 512 response words as (H1(k), H2(k)) pairs."""
    words = []
    for k in range(BINS):
        left = q[(k - 1) % BINS]
        right = q[(k + 1) % BINS]
        between = (avg(left[0], right[0]), avg(left[1], right[1]))
        if k % 2 == 0:
            words.append((q[k], between))
        else:
            words.append((between, q[k]))
    return words


def estimate(pilot, table):
    q = [pilot_product(r, t) for r, t in zip(pilot, table)]
    return interpolate(q)


# Equalizer

def leading_one(d):
    return d.bit_length() - 1


def reciprocal(D):
    """Returns p, N and the seed and Newton steps R0, R1, R2 (2^34 / N)."""
    p = leading_one(D)
    if p >= 17:
        N = D >> (p - 17)
    else:
        N = D << (17 - p)
    t = (N >> 11) & 0x3F
    R0 = ((1 << 25) + 129 + 2 * t) // (2 * (129 + 2 * t))

    E = (1 << 17) - rnd(N * R0, 18)
    R1 = rnd(R0 * E, 16)

    E = (1 << 17) - rnd(N * R1, 18)
    R2 = rnd(R1 * E, 16)
    return p, N, R0, R1, R2


def scale(U, p):
    if p <= 14:
        return sat22(U << (14 - p))
    return sat22(U >> (p - 14))


def equalize(a, b, c, e, y1, y2, S, trace=None):
    """Equalizes one bin pair and returns X1(i) and X2(j).

    a = H1(i), b = H2(i), c = H1(j), e = H2(j), y1 = R_A(i), y2 = conj(R_B(j)).
    """
    # Gram terms, determinant of M, matched filter
    A11 = rnd(a[0] * a[0] + a[1] * a[1] + e[0] * e[0] + e[1] * e[1], 15)
    A22 = rnd(b[0] * b[0] + b[1] * b[1] + c[0] * c[0] + c[1] * c[1], 15)

    ab = cmul_conj(a, b)
    ce = cmul_conj(c, e)
    G12 = (rnd(-ab[0] + ce[0], 15), rnd(-ab[1] + ce[1], 15))

    ca = cmul_conj(c, a)
    eb = cmul_conj(e, b)
    DET = (rnd(ca[0] + eb[0], 15), rnd(ca[1] + eb[1], 15))

    ay = cmul_conj(a, y1)
    ey = cmul(e, y2)
    Z1 = (rnd(ay[0] + ey[0], 15), rnd(ay[1] + ey[1], 15))

    by = cmul_conj(b, y1)
    cy = cmul(c, y2)
    Z2 = (rnd(-by[0] + cy[0], 15), rnd(-by[1] + cy[1], 15))

    # Determinant of G and adjugate product
    G11 = A11 + S
    G22 = A22 + S
    D = DET[0] * DET[0] + DET[1] * DET[1] + S * (A11 + A22) + S * S

    gz = cmul(G12, Z2)
    U1 = (G22 * Z1[0] - gz[0], G22 * Z1[1] - gz[1])
    gz = cmul_conj(G12, Z1)
    U2 = (-gz[0] + G11 * Z2[0], -gz[1] + G11 * Z2[1])

    # Reciprocal of D
    p, N, R0, R1, R2 = reciprocal(D)

    # Scale and saturate
    V1 = (scale(U1[0], p), scale(U1[1], p))
    V2 = (scale(U2[0], p), scale(U2[1], p))
    W1 = (rnd(V1[0] * R2, 16), rnd(V1[1] * R2, 16))
    W2 = (rnd(V2[0] * R2, 16), rnd(V2[1] * R2, 16))
    X1 = (sat16s(W1[0]), sat16s(W1[1]))
    X2 = (sat16s(W2[0]), sat16s(-W2[1]))

    # Value ranges that the datapath widths rely on
    check_range("S", S, 1, 0xFFFF)
    for name, value in (("A11", A11), ("A22", A22)):
        check_range(name, value, 0, 1 << 17)
    for name, value in (("G12", G12), ("DET", DET), ("Z1", Z1), ("Z2", Z2)):
        for part in value:
            check_range(name, part, -(1 << 17) - 1, (1 << 17) + 1)
    check_range("G11", G11, 0, (1 << 17) + (1 << 16) - 1)
    check_range("G22", G22, 0, (1 << 17) + (1 << 16) - 1)
    check_range("D", D, S * S, (1 << 36) + (1 << 34) + (1 << 32) - 1)
    for part in U1 + U2:
        check_range("U", part, -(1 << 37) + 1, (1 << 37) - 1)
    check_range("N", N, 1 << 17, (1 << 18) - 1)
    for name, value in (("R0", R0), ("R1", R1), ("R2", R2)):
        check_range(name, value, 0, (1 << 18) - 1)
    check_range("R2", R2, (1 << 16) - 2, (1 << 17) + 2)
    for part in W1 + W2:
        check_range("W", part, -(1 << 23), (1 << 23) - 1)

    if trace is not None:
        trace.update(A11=A11, A22=A22, G12=G12, DET=DET, Z1=Z1, Z2=Z2, G11=G11, G22=G22, D=D,
                     U1=U1, U2=U2, p=p, N=N, R0=R0, R1=R1, R2=R2, V1=V1, V2=V2, W1=W1, W2=W2)
    return X1, X2


# Port model

class Top:
    """Shared state of fde_top: the pilot table and the four partitions."""

    def __init__(self):
        self.table = [None] * BINS
        self.table_valid = False
        self.partitions = [Partition(c, self) for c in range(CHANNELS)]
        self.load = None
        self.begin_segment()

    def begin_segment(self):
        self.segment_loads = []
        self.segment_pilots = set()
        self.segment_reports = set()
        self.segment_fe_resets = set()
        self.segment_data = set()

    def end_segment(self):
        for channel, harmless in self.segment_loads:
            others = self.segment_pilots - {channel}
            if not harmless and others:
                raise Unspecified(f"table load on channel {channel} races pilots on channels {sorted(others)}")
        for channel in self.segment_fe_resets:
            others = self.segment_reports - {channel}
            if others:
                raise Unspecified(f"front-end reset on channel {channel} races reports on channels {sorted(others)}")
            others = self.segment_data - {channel}
            if others:
                raise Unspecified(f"front-end reset on channel {channel} races numbered data on channels {sorted(others)}")

    # Pilot table

    def start_load(self, channel):
        self.load = {"channel": channel, "harmless": self.table_valid, "words": 0}
        self.table_valid = False

    def load_word(self, data):
        index = self.load["words"]
        self.load["words"] += 1
        if index >= BINS:
            return
        value = unpack(data)
        if self.table[index] != value:
            self.load["harmless"] = False
        self.table[index] = value
        if index == BINS - 1:
            self.table_valid = True

    def end_load(self, cut):
        complete = self.load["words"] >= BINS
        harmless = self.load["harmless"] and complete and not cut
        self.segment_loads.append((self.load["channel"], harmless))
        self.load = None


class Partition:
    """One channel: link sorting, first-block store, response banks, frame flags."""

    def __init__(self, index, top):
        self.index = index
        self.top = top
        self.out = []

        # Configuration levels
        self.noise = 1
        self.enable = True

        # Link
        self.mode = "idle"
        self.label = 0
        self.count = 0
        self.pilot = []
        self.header = 0
        self.dropped = [False] * 16

        # Frame numbering, unknown until a pilot follows a frame-start report
        self.frame = 15
        self.next_frame = None
        self.numbered = False

        # First-block store, with the words written by the latest A block
        self.store = [None] * BINS
        self.fresh = [False] * BINS
        self.a_malformed = False
        self.block_err = False

        # Response banks
        self.banks = [[None] * BINS, [None] * BINS]
        self.active = 0
        self.free_complete = False
        self.free_bad = False
        self.completed = False
        self.newest_bad = False
        self.items_since_estimate = None

    # Items

    def item(self, kind, last, data):
        if self.mode == "config" and kind != KIND_CONFIG:
            self.end_packet(cut=True)
        elif self.mode == "pilot" and kind != KIND_PILOT:
            self.end_pilot(cut=False)
        elif self.mode == "discard" and kind != KIND_PILOT:
            self.mode = "idle"
        elif self.mode == "data" and kind in (KIND_PILOT, KIND_CONFIG):
            raise Unspecified(f"channel {self.index}: kind {kind} inside a data block")

        if kind == KIND_DATA:
            self.data_item(last, data)
        elif kind == KIND_PILOT:
            self.pilot_item(last, data)
        elif kind == KIND_CONFIG:
            self.config_item(last, data)

    # Data blocks

    def start_block(self):
        self.mode = "data"
        self.count = 0
        if LABELS[self.label][0] == "A":
            self.fresh = [False] * BINS
            self.a_malformed = False
            return

        since = self.items_since_estimate
        if since is not None and since < MIN_ITEMS_AFTER_ESTIMATE:
            raise Unspecified(f"channel {self.index}: B block {since} data items after an estimate")
        self.block_err = self.a_malformed or not self.completed or self.newest_bad
        if self.free_complete and not self.free_bad:
            self.active ^= 1
            self.free_complete = False

    def data_item(self, last, data):
        if self.mode == "idle":
            self.start_block()
        position = self.count
        self.count += 1
        if self.items_since_estimate is not None:
            self.items_since_estimate += 1

        ends = bool(last) or self.count == BINS
        bad_end = (last and position < BINS - 1) or (position == BINS - 1 and not last)

        if LABELS[self.label][0] == "A":
            self.store[position] = unpack(data)
            self.fresh[position] = True
            if bad_end:
                self.a_malformed = True
        else:
            self.second_block_bin(position, data, ends, bad_end)

        if ends:
            self.mode = "idle"
            self.label = (self.label + 1) % len(LABELS)

    def second_block_bin(self, j, data, ends, bad_end):
        if not self.enable:
            return
        i = (BINS - j) % BINS
        err = self.block_err or bad_end or not self.numbered or self.dropped[self.frame]

        bank = self.banks[self.active]
        y1 = self.store[i] if self.fresh[i] else None
        if bank[i] is None or bank[j] is None or y1 is None:
            x1 = x2 = None
        else:
            a, b = bank[i]
            c, e = bank[j]
            x1, x2 = equalize(a, b, c, e, y1, conj(unpack(data)), self.noise)

        self.emit(x1, i, 0, 0, err)
        self.emit(x2, j, 1, ends, err)

    def emit(self, value, bin_index, sel, last, err):
        text = "XXXXXXXX" if value is None else f"{pack(value):08x}"
        self.out.append(f"O {text} {bin_index:03x} {sel} {int(last)} {int(err)}")

    # Pilots

    def pilot_item(self, last, data):
        if self.mode == "discard":
            if last:
                self.mode = "idle"
            return
        if self.mode != "pilot":
            self.mode = "pilot"
            self.pilot = []
            if self.next_frame is None:
                self.frame = (self.frame + 1) % 16
            else:
                self.frame = self.next_frame
                self.numbered = True
            self.next_frame = None
            self.label = 0
            self.top.segment_pilots.add(self.index)

        self.pilot.append(unpack(data))
        if len(self.pilot) == BINS:
            self.end_pilot(cut=not last)
        elif last:
            self.end_pilot(cut=False)

    def end_pilot(self, cut):
        bad = cut or len(self.pilot) < BINS
        bins = self.pilot + [(0, 0)] * (BINS - len(self.pilot))
        self.mode = "discard" if cut else "idle"

        # While the table is invalid the estimator writes nothing but one bad last word, which
        # leaves the free bank's contents alone and marks it complete and bad
        if self.top.table_valid:
            self.banks[self.active ^ 1] = estimate(bins, self.top.table)
        else:
            bad = True
        self.free_complete = True
        self.free_bad = bad
        self.completed = True
        self.newest_bad = bad
        self.items_since_estimate = 0

    # Configuration packets

    def config_item(self, last, data):
        if self.mode != "config":
            self.mode = "config"
            self.header = data
            if data >> 24 == OP_TABLE:
                self.top.start_load(self.index)
        elif self.header >> 24 == OP_TABLE:
            self.top.load_word(data)
        if last:
            self.end_packet(cut=False)

    def end_packet(self, cut):
        opcode = self.header >> 24
        if opcode == OP_TABLE:
            self.top.end_load(cut)
        elif opcode == OP_NOISE and not cut:
            self.noise = (self.header & 0xFFFF) or 1
        elif opcode == OP_ENABLE and not cut:
            self.enable = bool(self.header & 1)
        self.mode = "idle"

    # Front-end reports

    def report(self, word):
        event = (word >> 12) & 3
        frame = word & 0xF
        if event == EVENT_LOCK_LOST:
            self.dropped[frame] = True
        elif event == EVENT_FRAME_START:
            self.dropped[frame] = False
            self.next_frame = frame

    def resync(self):
        """A front-end reset leaves the frame numbering unknown."""
        self.numbered = False
        self.next_frame = None


def split_segments(lines):
    segments = [[]]
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line == "B":
            segments.append([])
        else:
            segments[-1].append(line.split())
    return segments


def run_segment(top, channel, lines):
    partition = top.partitions[channel]
    since_fe_reset = None
    since_resync = None
    for fields in lines:
        tag = fields[0]
        if tag == "I":
            kind = int(fields[1], 16)
            if kind == KIND_DATA and since_resync is not None and since_resync < FE_RESET_SETTLE:
                raise Unspecified(f"channel {channel}: data item {since_resync} cycles after a front-end reset")
            # Only bins whose frame number is known can tell when another link's resync came
            if kind == KIND_DATA and partition.numbered:
                top.segment_data.add(channel)
            partition.item(kind, int(fields[2]), int(fields[3], 16))
            if since_fe_reset is not None:
                since_fe_reset += 1
            if since_resync is not None:
                since_resync += 1
        elif tag == "G":
            if since_fe_reset is not None:
                since_fe_reset += int(fields[1])
            if since_resync is not None:
                since_resync += int(fields[1])
        elif tag == "F":
            top.segment_fe_resets.add(channel)
            for each in top.partitions:
                each.resync()
            since_fe_reset = 0
            since_resync = 0
        elif tag == "R":
            word = int(fields[1], 16)
            named = word >> 14
            if named != channel:
                raise Unspecified(f"report for channel {named} in the stream of channel {channel}")
            top.segment_reports.add(channel)

            # A report in the first fe_clk cycle after the front-end reset is lost
            if since_fe_reset == 0:
                continue
            if since_fe_reset is not None and since_fe_reset < FE_RESET_SETTLE:
                raise Unspecified(f"channel {channel}: report {since_fe_reset} cycles after a front-end reset")
            since_fe_reset = None
            partition.report(word)
        else:
            raise ValueError(f"unknown stimulus line {' '.join(fields)}")


def play(streams):
    """Plays four stimulus streams (lists of text lines) and returns four lists of output lines."""
    segments = [split_segments(lines) for lines in streams]
    counts = {len(s) for s in segments}
    if len(counts) != 1:
        raise ValueError("every stream needs the same number of barriers")

    top = Top()
    for number in range(counts.pop()):
        if number:
            for partition in top.partitions:
                partition.out.append("B")
        top.begin_segment()
        for channel in range(CHANNELS):
            run_segment(top, channel, segments[channel][number])
        top.end_segment()
    return [partition.out for partition in top.partitions]


def read_lines(path):
    return [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def check_case(folder):
    folder = Path(folder)
    streams = [read_lines(folder / f"in{c}.txt") for c in range(CHANNELS)]
    outputs = play(streams)
    good = True
    for c in range(CHANNELS):
        expected = read_lines(folder / f"out{c}.txt")
        if expected != outputs[c]:
            mismatch = next((n for n, pair in enumerate(zip(expected, outputs[c])) if pair[0] != pair[1]),
                            min(len(expected), len(outputs[c])))
            print(f"{folder.name}: out{c}.txt differs from the model at output line {mismatch}")
            good = False
    if good:
        print(f"{folder.name}: matches the model")
    return good


# Self-test

def qpsk(rng, amplitude):
    return complex(rng.choice((-1, 1)), rng.choice((-1, 1))) * amplitude / 2 ** 0.5


def quantize(z, one=1 << 15):
    return (sat16(round(z.real * one)), sat16(round(z.imag * one)))


def test_reciprocal():
    worst = 0.0
    for N in range(1 << 17, 1 << 18):
        p, n, R0, R1, R2 = reciprocal(N)
        check_range("R2", R2, (1 << 16) - 2, (1 << 17) + 2)
        worst = max(worst, abs(R2 - 2 ** 34 / N))
    print(f"reciprocal: every N in [2^17, 2^18), R2 within {worst:.2f} of 2^34 / N")
    assert worst < 3


def test_noise_free():
    rng = random.Random(7)
    taps = []
    for _ in range(2):
        main = 0.5 * cmath.exp(2j * cmath.pi * rng.random())
        taps.append([main] + [0.05 * cmath.exp(2j * cmath.pi * rng.random()) for _ in range(3)])
    h = [[sum(t * cmath.exp(-2j * cmath.pi * k * n / BINS) for n, t in enumerate(tap)) for k in range(BINS)]
         for tap in taps]

    pilot = [qpsk(rng, 1.0) for _ in range(BINS)]
    table = [quantize(1 / p, 1 << 14) for p in pilot]
    received = [quantize(h[k % 2][k] * pilot[k]) for k in range(BINS)]
    words = estimate(received, table)

    x1 = [qpsk(rng, 0.5) for _ in range(BINS)]
    x2 = [qpsk(rng, 0.5) for _ in range(BINS)]
    block_a = [quantize(h[0][k] * x1[k] - h[1][k] * x2[-k % BINS].conjugate()) for k in range(BINS)]
    block_b = [quantize(h[0][k] * x2[k] + h[1][k] * x1[-k % BINS].conjugate()) for k in range(BINS)]

    worst = 0
    for j in range(BINS):
        i = -j % BINS
        a, b = words[i]
        c, e = words[j]
        X1, X2 = equalize(a, b, c, e, block_a[i], conj(block_b[j]), 1)
        for got, want in ((X1, x1[i]), (X2, x2[j])):
            want = quantize(want)
            worst = max(worst, abs(got[0] - want[0]), abs(got[1] - want[1]))
    print(f"noise-free channel, s2 = 1: symbols recovered within {worst} LSB")
    assert worst <= 8


def test_determinant():
    half = 1 << 14
    trace = {}
    equalize((half, 0), (half, 0), (half, 0), (-half, 0), (32767, -32768), (-32768, 32768), 1, trace)
    print(f"singular pair, s2 = 1: DET = {trace['DET']}, D = {trace['D']}")
    assert trace["DET"] == (0, 0) and trace["D"] >= 1

    rng = random.Random(11)
    smallest = None
    for _ in range(20000):
        a = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        c = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        b = (sat16(-a[0] + rng.randint(-3, 3)), sat16(-a[1] + rng.randint(-3, 3)))
        e = (sat16(c[0] + rng.randint(-3, 3)), sat16(c[1] + rng.randint(-3, 3)))
        y1 = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
        y2 = (rng.choice((-32768, 32767)), rng.choice((-32767, 32768)))
        S = rng.choice((1, 1, 2, 0xFFFF))
        trace = {}
        equalize(a, b, c, e, y1, y2, S, trace)
        assert trace["D"] >= S * S
        if S == 1:
            smallest = trace["D"] if smallest is None else min(smallest, trace["D"])
    print(f"near-singular random pairs: D >= S^2 throughout, smallest D at s2 = 1 is {smallest}")


def test_saturation():
    """Drives each output part from above -32767 to below -32768 on a flat channel.

    A response of 32000 gives a gain of about 1.024, so W steps by one or two LSB and meets every
    value near -32768.
    """
    a = (32000, 0)
    zero = (0, 0)
    for part in range(4):
        reached = set()
        for step in range(31000, 32769):
            y = [0, 0, 0, 0]
            y[part] = step if part == 3 else -step
            trace = {}
            X1, X2 = equalize(a, zero, a, zero, (y[0], y[1]), (y[2], y[3]), 1, trace)
            W = (trace["W1"][0], trace["W1"][1], trace["W2"][0], -trace["W2"][1])[part]
            assert (X1 + X2)[part] == max(-32767, W), (part, W)
            reached.add(W)
        assert {-32767, -32768, -32769} <= reached, part
    assert sat16s(-(1 << 23)) == -32767 and sat16s((1 << 23) - 1) == 32767
    print("saturation: W1r, W1i, W2r and -W2i at -32767, -32768 and below all give -32767")


def float_mmse(a, b, c, e, y1, y2, S):
    """X1(i) and X2(j) in LSB from a floating-point inverse of G, saturated like the outputs, and
    the smallest eigenvalue of G."""
    def value(p):
        return complex(p[0], p[1]) / (1 << 15)

    M = numpy.array([[value(a), -value(b)], [value(e).conjugate(), value(c).conjugate()]])
    G = M.conj().T @ M + S / (1 << 15) * numpy.eye(2)
    x = numpy.linalg.inv(G) @ M.conj().T @ numpy.array([value(y1), value(y2)])
    outputs = []
    for z in (x[0], x[1].conjugate()):
        outputs.append((max(-32767.0, min(32767.0, z.real * (1 << 15))),
                        max(-32767.0, min(32767.0, z.imag * (1 << 15)))))
    return outputs, min(numpy.linalg.eigvalsh(G))


def float_errors(cases):
    """Worst output error in LSB, and worst error times the smallest eigenvalue of G."""
    worst = 0.0
    weighted = 0.0
    for a, b, c, e, y1, y2, S in cases:
        fixed = equalize(a, b, c, e, y1, y2, S)
        reference, smallest = float_mmse(a, b, c, e, y1, y2, S)
        for got, want in zip(fixed, reference):
            error = max(abs(got[0] - want[0]), abs(got[1] - want[1]))
            worst = max(worst, error)
            weighted = max(weighted, error * smallest)
    return worst, weighted


def test_float_inverse():
    """Compares the fixed-point equalizer with a floating-point inverse of G = M^H M + s2 I.

    Gram terms and the matched filter are rounded to Q1.15, and G^-1 magnifies that rounding by up
    to 1 / lambda, lambda the smallest eigenvalue of G. So we hold the error times lambda to a few
    LSB rather than the error itself, which reaches hundreds of LSB on nearly singular pairs.
    """
    rng = random.Random(19)

    def response(power):
        return quantize(cmath.rect(power ** 0.5, 2 * cmath.pi * rng.random()))

    def received(a, b, c, e):
        x1 = qpsk(rng, 0.5)
        x2 = qpsk(rng, 0.5)
        h = [complex(*p) / (1 << 15) for p in (a, b, c, e)]
        y1 = h[0] * x1 - h[1] * x2
        y2 = h[3].conjugate() * x1 + h[2].conjugate() * x2
        return quantize(y1), quantize(y2)

    # Independent responses, noise loading from one LSB to 2^13
    cases = []
    for _ in range(5000):
        a, b, c, e = (response(rng.uniform(0.01, 0.5)) for _ in range(4))
        y1, y2 = received(a, b, c, e)
        cases.append((a, b, c, e, y1, y2, round(2 ** rng.uniform(0, 13))))
    random_worst, random_weighted = float_errors(cases)

    # Flat channel whose power |H1|^2 + |H2|^2 equals the noise loading, so that det G = 4 s2^2
    cases = []
    for _ in range(2000):
        power = 2 ** rng.uniform(-4, -1)
        share = rng.uniform(0.1, 0.9)
        h1 = response(power * share)
        h2 = response(power * (1 - share))
        S = rnd(h1[0] ** 2 + h1[1] ** 2 + h2[0] ** 2 + h2[1] ** 2, 15)
        y1, y2 = received(h1, h2, h1, h2)
        cases.append((h1, h2, h1, h2, y1, y2, S))
    flat_worst, flat_weighted = float_errors(cases)

    print(f"floating-point inverse of G, worst error and worst error times lambda:"
          f" {random_worst:.2f} and {random_weighted:.2f} LSB on 5000 random pairs,"
          f" {flat_worst:.2f} and {flat_weighted:.2f} LSB on 2000 flat channels with |H1|^2 + |H2|^2 = s2")
    assert random_weighted <= FLOAT_TOLERANCE and flat_weighted <= FLOAT_TOLERANCE


def test_ports():
    rng = random.Random(3)
    table = [(16384, 0)] * BINS

    def load(words):
        lines = [f"I 2 0 {OP_TABLE << 24:08x}"]
        return lines + [f"I 2 {int(k == words - 1)} {pack(t):08x}" for k, t in enumerate(table[:words])]

    def block(kind, length=BINS):
        values = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(length)]
        return [f"I {kind} {int(n == length - 1)} {pack(v):08x}" for n, v in enumerate(values)]

    def report(event, frame):
        return [f"R {(event << 12) | frame:04x}"]

    def pair():
        return block(KIND_DATA) + block(KIND_DATA)

    start = EVENT_FRAME_START
    lost = EVENT_LOCK_LOST
    stream = load(BINS)
    stream += report(start, 5) + block(KIND_PILOT) + pair()
    stream += block(KIND_PILOT, 400) + pair()
    stream += report(lost, 8) + block(KIND_PILOT) + pair()
    stream += block(KIND_PILOT) + pair()
    stream += report(start, 3) + block(KIND_PILOT) + pair()
    stream += ["F 10", "G 100"] + block(KIND_PILOT) + pair()
    stream += report(start, 4) + block(KIND_PILOT) + pair()
    stream += block(KIND_PILOT) + load(100) + block(KIND_PILOT) + pair()
    stream += load(BINS) + block(KIND_PILOT) + pair()
    outputs = play([stream, [], [], []])[0]

    # Frame 5, a bad pilot in frame 6, frame 7, frame 8 lost, frame 3, an unknown number after the
    # front-end reset, frame 4, a pilot while the table is invalid, and a good frame again
    flags = [0, 1, 0, 1, 0, 1, 0, 1, 0]
    assert len(outputs) == 2 * BINS * len(flags)
    first = outputs[0].split()
    second = outputs[1].split()
    assert first[2:] == ["000", "0", "0", "0"] and second[2:] == ["000", "1", "0", "0"]
    assert outputs[3].split()[2:] == ["001", "1", "0", "0"]
    assert outputs[2 * BINS - 1].split()[2:] == ["1ff", "1", "1", "0"]
    for number, flag in enumerate(flags):
        lines = outputs[2 * BINS * number:2 * BINS * (number + 1)]
        assert all(line.endswith(f" {flag}") and "X" not in line for line in lines), number
    print("port model: output order, tags, frame numbering and the bad-estimate flag as specified")


def self_test():
    test_reciprocal()
    test_noise_free()
    test_determinant()
    test_saturation()
    test_float_inverse()
    test_ports()
    print("self-test passed")


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-check"]:
        sys.argv.pop()
    if len(sys.argv) > 1:
        results = [check_case(folder) for folder in sys.argv[1:]]
        sys.exit(0 if all(results) else 1)
    self_test()
