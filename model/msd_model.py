#!/usr/bin/env python3
"""Spume-MSD reference model"""

import argparse
import os
import random
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from msd_tables import A, COS, NB, SIN, rnd, scaled_points  # noqa: E402

MSAT = (1 << 18) - 1
PHASE_TURN = 1 << 24
EMPTY = (0, MSAT)

# Node-evaluation lanes and the pre-stage period P, the shortest symbol in cycles
LANES = 4
PERIOD = 8

# Register map
CAPABILITY = 0x00
COMMIT = 0x04
STATUS = 0x08
RING_RATIO = 0x10
LOOP_GAIN = 0x14
PILOT_SPACING = 0x18
INIT_RADIUS = 0x1C
LLR_SCALE = 0x20

FIELD_MASK = {RING_RATIO: 0xFFF, LOOP_GAIN: 0x0F0F, PILOT_SPACING: 0xFFFF,
              INIT_RADIUS: 0x3FFFF, LLR_SCALE: 0xFF}
DEFAULTS = {RING_RATIO: 1437, LOOP_GAIN: 0x0E02, PILOT_SPACING: 256,
            INIT_RADIUS: MSAT, LLR_SCALE: 4}
VERSION = 1

# Sticky status bits, STATUS[11:8]
FLAG_MISPLACED = 1
SHORT_BLOCK = 2
EXTRA_PILOT = 4
SPACING_MISMATCH = 8

OKAY = 0
SLVERR = 2

Cycle = namedtuple("Cycle", "b pairs metrics best")
SearchResult = namedtuple("SearchResult", "cycles entries")
BlockTrace = namedtuple("BlockTrace", "sample kp ki c1 c2 e p f_new theta h1 h2 "
                                       "h1_rotated h2_rotated rho t_own t_co r0 scale")
SampleTrace = namedtuple("SampleTrace", "word theta index derotated use")
SymbolTrace = namedtuple("SymbolTrace", "sample y t_own t_co r0 scale frame result word")


# Arithmetic helpers

def sat(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def sat_bits(x, n):
    return sat(x, -(1 << (n - 1)), (1 << (n - 1)) - 1)


def sext(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def fits(x, n):
    return -(1 << (n - 1)) <= x < (1 << (n - 1))


# Front end

def phase_index(phi):
    return ((phi + (1 << 14)) % PHASE_TURN) >> 15


def derotate(sample, theta):
    i, q = sample
    index = phase_index(theta)
    c, s = COS[index], SIN[index]
    return sat_bits(rnd(i * c + q * s, 11), 12), sat_bits(rnd(q * c - i * s, 11), 12)


def cordic_angle(c1):
    x, y = c1
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(A):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert fits(x, 20) and fits(y, 20), "CORDIC register overflow"
    return sext(z, 16)


def loop_update(c1, f, kp, ki, reference=False):
    """Phase error e, proportional step p and new frequency f_new of a block."""
    e = cordic_angle(c1)
    error = e * 256
    if reference:
        return e, error, f
    return e, rnd(error, kp), sat_bits(f + rnd(error, ki), 24)


def rotate_gain(h, p):
    index = phase_index(p % PHASE_TURN)
    c, s = COS[index], SIN[index]
    return (sat_bits(rnd(h[0] * c + h[1] * s, 11), 13),
            sat_bits(rnd(h[1] * c - h[0] * s, 11), 13))


def scale_point(g, point):
    return (sat_bits(rnd(g[0] * point[0] - g[1] * point[1], 11), 13),
            sat_bits(rnd(g[0] * point[1] + g[1] * point[0], 11), 13))


def build_tables(h1, h2, p, rho):
    """Own and co-beam tables from the block gains, rotated by -p."""
    points = scaled_points(rho)
    h1_rotated, h2_rotated = rotate_gain(h1, p), rotate_gain(h2, p)
    return ([scale_point(h1_rotated, s) for s in points],
            [scale_point(h2_rotated, s) for s in points])


# Search

def prestage(y, t_own, t_co):
    a0, distance, bound = [], [], []
    for tc in t_co:
        r_i, r_q = y[0] - tc[0], y[1] - tc[1]
        best, best_a = None, 0
        for a, to in enumerate(t_own):
            d = abs(r_i - to[0]) + abs(r_q - to[1])
            if best is None or d < best:
                best, best_a = d, a
        a0.append(best_a)
        distance.append(best)
        bound.append(min(MSAT, (best * best) >> 7))
    order = sorted(range(16), key=lambda b: (distance[b], b))
    return a0, distance, bound, order


def symbol_cycles(issued):
    """Cycles that a symbol with the given issue cycles takes in the search."""
    return max(PERIOD, issued)


def lane_metric(residual, point):
    e_i, e_q = residual[0] - point[0], residual[1] - point[1]
    return min(MSAT, (e_i * e_i + e_q * e_q + 32) >> 6)


def best_two(metrics):
    first, second = sorted(range(len(metrics)), key=lambda j: (metrics[j], j))[:2]
    return first, second


def insert(entries, c1, c2, r0):
    """List after one cycle's insertion of (pair, metric) candidates c1 and c2."""
    radius = min(r0, entries[15][1])
    accepted = [c for c in (c1, c2) if c[1] < radius]
    # a stable sort keeps old entries ahead of equal new ones, and c1 ahead of c2
    return sorted(list(entries) + accepted, key=lambda entry: entry[1])[:16]


def search_symbol(y, t_own, t_co, r0, lanes):
    """Issue cycles (b, lane pairs, lane metrics, best two) and the final list."""
    a0, _, bound, order = prestage(y, t_own, t_co)
    cap = 48 // lanes
    entries = [EMPTY] * 16
    cycles = []
    for i in range(16):
        if i == cap or bound[order[i]] >= r0:
            break
        b = order[i]
        residual = (y[0] - t_co[b][0], y[1] - t_co[b][1])
        owns = NB[a0[b]][:lanes]
        pairs = [(a << 4) | b for a in owns]
        metrics = [lane_metric(residual, t_own[a]) for a in owns]
        j1, j2 = best_two(metrics)
        best = ((pairs[j1], metrics[j1]), (pairs[j2], metrics[j2]))
        entries = insert(entries, best[0], best[1], r0)
        cycles.append(Cycle(b, pairs, metrics, best))
    return SearchResult(cycles, entries)


# LLR unit

def llr_word(entries, scale, frame):
    present = [(pair >> 4, metric) for pair, metric in entries if metric != MSAT]
    word = (1 if frame else 0) << 24
    if not present:
        return word | (1 << 25)
    for i in range(4):
        m0 = min((m for a, m in present if not (a >> i) & 1), default=None)
        m1 = min((m for a, m in present if (a >> i) & 1), default=None)
        if m0 is None:
            llr = -31
        elif m1 is None:
            llr = 31
        else:
            llr = sat(rnd((m1 - m0) * scale, 6), -31, 31)
        word |= (llr & 0x3F) << (6 * i)
    return word


def llr_values(word):
    return [sext(word >> (6 * i), 6) for i in range(4)]


# Whole block

class Detector:
    """Expected soft-bit words of an event stream, in event order.

    fabric_load selects what the frame start under a fabric reset in its load
    cycle takes: "old" (the committed set) or "default".
    """

    def __init__(self, lanes=LANES, fabric_load="old", trace=False):
        assert 4 <= lanes <= 8
        self.lanes = lanes
        self.fabric_load = fabric_load
        self.trace = trace
        self.samples = []
        self.blocks = []
        self.symbols = []
        self.expect = []
        self.mismatches = []
        self.sample_count = 0
        self.staging = dict(DEFAULTS)
        self.committed = dict(DEFAULTS)
        self.commit_version = 0
        self.loaded_version = 0
        self.fabric_reset_armed = False
        self._clear_core()
        self._load()

    # Configuration

    @property
    def pending(self):
        return self.commit_version != self.loaded_version

    def _load(self):
        if self.fabric_reset_armed:
            # the reset meets the load: the core takes the old set or the defaults
            self.active = dict(self.committed if self.fabric_load == "old" else DEFAULTS)
            self.loaded_version = self.commit_version
            self.fabric_reset_armed = False
            self.fabric_reset()
            return
        self.active = dict(self.committed)
        self.loaded_version = self.commit_version

    def write(self, address, data, strobe=0xF):
        """Register write; returns the response."""
        address &= 0xFC
        byte_mask = sum(0xFF << (8 * i) for i in range(4) if (strobe >> i) & 1)
        if address == COMMIT:
            if byte_mask & data & 1:
                if self.pending:
                    return SLVERR
                self.committed = dict(self.staging)
                self.commit_version += 1
        elif address == STATUS:
            self.status &= ~((data & byte_mask) >> 8) & 0xF
        elif address in FIELD_MASK:
            value = (self.staging[address] & ~byte_mask) | (data & byte_mask)
            self.staging[address] = value & FIELD_MASK[address]
        return OKAY

    def read(self, address):
        address &= 0xFC
        if address == CAPABILITY:
            return (VERSION << 8) | self.lanes
        if address == STATUS:
            return (self.status << 8) | int(self.pending)
        return self.staging.get(address, 0)

    # Resets

    def core_reset(self):
        self.expect.append(("reset", None, None))
        self._clear_core()
        self._load()

    def fabric_reset(self):
        self.staging = dict(DEFAULTS)
        self.committed = dict(DEFAULTS)
        self.commit_version += 1

    def both_resets(self):
        self.fabric_reset()
        self.core_reset()

    def arm_fabric_reset_at_load(self):
        self.fabric_reset_armed = True

    def _clear_core(self):
        self.theta = 0
        self.f = 0
        self.phase_reference = True
        self.mode = "sync"
        self.k = 0
        self.c1 = [0, 0]
        self.c2 = [0, 0]
        self.frame_pending = False
        self.block_ended = False
        self.data_count = 0
        self.epoch = None
        self.epoch_frame = False
        self.waiting = None
        self.status = 0

    # Samples

    def sample(self, word):
        index = self.sample_count
        self.sample_count += 1
        i, q = sext(word, 12), sext(word >> 12, 12)
        pilot, frame = (word >> 24) & 1, (word >> 25) & 1
        theta = self.theta
        y = derotate((i, q), theta)
        step = self.f
        use = "drop"

        if pilot:
            if self.mode == "data":
                if self.block_ended and self.data_count != self.active[PILOT_SPACING]:
                    self.status |= SPACING_MISMATCH
                if frame:
                    self._load()
                    self.frame_pending = True
                self.mode, self.k = "block", 0
                self.c1, self.c2 = [0, 0], [0, 0]
                self._correlate(y)
                use = "pilot"
            elif self.mode == "block":
                self.k += 1
                if frame:
                    self.status |= FLAG_MISPLACED
                self._correlate(y)
                use = "pilot"
                if self.k == 31:
                    step = self._end_block()
            elif self.mode == "after":
                self.status |= EXTRA_PILOT | (FLAG_MISPLACED if frame else 0)
        else:
            if frame:
                self.status |= FLAG_MISPLACED
            if self.mode == "block":
                self.status |= SHORT_BLOCK
            self.mode = "data"
            if self.epoch is not None:
                self.data_count += 1
                self._buffer(y, index)
                use = "data"

        assert not self.fabric_reset_armed, "fabric reset armed on a sample that does not load"
        if self.trace:
            self.samples.append(SampleTrace(word, theta, phase_index(theta), y, use))
        self.theta = (theta + step) % PHASE_TURN

    def _correlate(self, y):
        sign1 = -1 if (self.k >> 1) & 1 else 1
        sign2 = -1 if self.k & 1 else 1
        self.c1 = [self.c1[0] + sign1 * y[0], self.c1[1] + sign1 * y[1]]
        self.c2 = [self.c2[0] + sign2 * y[0], self.c2[1] + sign2 * y[1]]

    def _end_block(self):
        kp, ki = self.active[LOOP_GAIN] & 0xF, (self.active[LOOP_GAIN] >> 8) & 0xF
        e, p, f_new = loop_update(tuple(self.c1), self.f, kp, ki, self.phase_reference)
        self.phase_reference = False
        h1 = (rnd(self.c1[0], 5), rnd(self.c1[1], 5))
        h2 = (rnd(self.c2[0], 5), rnd(self.c2[1], 5))
        rho = self.active[RING_RATIO]
        t_own, t_co = build_tables(h1, h2, p, rho)
        if self.trace:
            self.blocks.append(BlockTrace(
                self.sample_count - 1, kp, ki, tuple(self.c1), tuple(self.c2), e, p, f_new,
                (self.theta + f_new + p) % PHASE_TURN, h1, h2, rotate_gain(h1, p),
                rotate_gain(h2, p), rho, t_own, t_co, self.active[INIT_RADIUS],
                self.active[LLR_SCALE]))

        # flush the half word of the closing epoch
        if self.waiting is not None:
            self._release(*self.waiting)
            self.waiting = None

        self.epoch = (t_own, t_co, self.active[INIT_RADIUS], self.active[LLR_SCALE])
        self.epoch_frame = self.frame_pending
        self.frame_pending = False
        self.block_ended = True
        self.data_count = 0
        self.mode = "after"
        self.f = f_new
        return f_new + p

    def _buffer(self, y, index):
        frame, self.epoch_frame = self.epoch_frame, False
        if self.waiting is None:
            self.waiting = (y, frame, index)
        else:
            self._release(*self.waiting)
            self.waiting = None
            self._release(y, frame, index)

    def _release(self, y, frame, index):
        t_own, t_co, r0, scale = self.epoch
        result = search_symbol(y, t_own, t_co, r0, self.lanes)
        word = llr_word(result.entries, scale, frame)
        self.expect.append(("word", word, index))
        if self.trace:
            self.symbols.append(SymbolTrace(index, y, t_own, t_co, r0, scale, frame,
                                            result, word))

    # Event words

    @property
    def words_expected(self):
        return sum(1 for kind, _, _ in self.expect if kind == "word")

    def run(self, events):
        """Apply 64-bit event words; mismatching read data or responses are kept."""
        for position, event in enumerate(events):
            opcode = event >> 56
            if opcode == 0x01:
                self.sample(event & 0xFFFFFFFF)
            elif opcode == 0x02:
                strobe = (event >> 52) & 0xF if (event >> 48) & 1 else 0xF
                response = self.write((event >> 32) & 0xFF, event & 0xFFFFFFFF, strobe)
                if response != (event >> 40) & 0xFF:
                    self.mismatches.append((position, "bresp", response))
            elif opcode == 0x03:
                value = self.read((event >> 32) & 0xFF)
                if value != event & 0xFFFFFFFF:
                    self.mismatches.append((position, "rdata", value))
            elif opcode == 0x04:
                self.core_reset()
            elif opcode == 0x05:
                self.fabric_reset()
            elif opcode == 0x07:
                if (event & 0xFFFFFFFF) != self.words_expected:
                    self.mismatches.append((position, "drain", self.words_expected))
            elif opcode == 0x08:
                self.both_resets()
            elif opcode == 0x0A:
                self.arm_fabric_reset_at_load()
            elif opcode == 0xFF:
                break
        return self.expect


# Self-test

def _selftest_tables():
    import msd_tables
    assert len(COS) == len(SIN) == 512
    assert msd_tables.NB[0][:8] == msd_tables.SPEC_NB[0]
    print("selftest: tables match the specification")


def _selftest_rnd():
    cases = [((3, 1), 2), ((-3, 1), -2), ((1, 1), 1), ((-1, 1), -1), ((5, 2), 1),
             ((6, 2), 2), ((-6, 2), -2), ((-2, 2), -1), ((2, 2), 1), ((7, 0), 7),
             ((-7, 0), -7), ((1023, 11), 0), ((1024, 11), 1), ((-1024, 11), -1)]
    for (x, n), expected in cases:
        assert rnd(x, n) == expected, f"rnd({x}, {n}) = {rnd(x, n)}, expected {expected}"
    print(f"selftest: rnd on {len(cases)} ties and near-ties")


def _random_tables(generator):
    h1 = (generator.randint(-1200, 1200), generator.randint(-1200, 1200))
    h2 = (generator.randint(-1200, 1200), generator.randint(-1200, 1200))
    rho = generator.randint(600, 2600)
    return build_tables(h1, h2, generator.randint(0, PHASE_TURN - 1), rho)


def _selftest_bound(generator, count=400):
    checked = 0
    for _ in range(count):
        t_own, t_co = _random_tables(generator)
        y = (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
        a0, distance, bound, order = prestage(y, t_own, t_co)
        for b in range(16):
            residual = (y[0] - t_co[b][0], y[1] - t_co[b][1])
            for a in range(16):
                assert lane_metric(residual, t_own[a]) >= bound[b], (y, a, b)
                checked += 1
            assert distance[b] == min(abs(residual[0] - t[0]) + abs(residual[1] - t[1])
                                      for t in t_own)
        assert [distance[b] for b in order] == sorted(distance)
    print(f"selftest: lower bound holds for {checked} pairs")


def _selftest_list(generator, count=300):
    for _ in range(count):
        r0 = generator.choice([MSAT, generator.randint(1, 4000)])
        entries = [EMPTY] * 16
        accepted = []
        for _ in range(generator.randint(1, 12)):
            c1 = (generator.randint(0, 255), generator.randint(0, 5000))
            c2 = (generator.randint(0, 255), generator.randint(c1[1], 6000))
            radius = min(r0, entries[15][1])
            accepted += [c for c in (c1, c2) if c[1] < radius]
            entries = insert(entries, c1, c2, r0)
            metrics = [m for _, m in entries]
            assert metrics == sorted(metrics), entries
            assert all(m < r0 for m in metrics if m != MSAT)
        kept = sorted(accepted, key=lambda entry: entry[1])[:16]
        assert entries[:len(kept)] == kept, (entries, kept)
    print(f"selftest: list stays sorted over {count} random symbols")


def _selftest_detector(lanes):
    import math
    import msd_channel

    # co-beam 3 dB down at 20 degrees, where no two symbol pairs nearly coincide
    channel = msd_channel.Channel(seed=7, snr_db=40.0, co_level_db=-3.0, phase=0.9,
                                  frequency=2e-6, co_angle=math.radians(20))
    stream = msd_channel.Stream(channel)
    stream.data(5)
    stream.frames(6)
    stream.pilots(32)

    # a small integral gain, since the default one does not hold the loop
    detector = Detector(lanes, trace=True)
    detector.both_resets()
    detector.write(LOOP_GAIN, 0x0F02)
    detector.write(COMMIT, 1)
    for word in stream.words:
        detector.sample(word)

    errors, bits = stream.bit_errors(detector.expect)
    agree = 0
    for symbol in detector.symbols:
        y, t_own, t_co = symbol.y, symbol.t_own, symbol.t_co
        best = min((lane_metric((y[0] - t_co[b][0], y[1] - t_co[b][1]), t_own[a]), a)
                   for a in range(16) for b in range(16))
        agree += best[1] == symbol.result.entries[0][0] >> 4
    print(f"selftest: {len(detector.symbols)} symbols at 40 dB, own bits in error "
          f"{errors} of {bits}, BER {errors / bits:.2e}")
    print(f"selftest: list head is the exhaustive best own symbol in "
          f"{agree} of {len(detector.symbols)} symbols")
    assert errors / bits < 1e-2, "bit error rate too high on a clean stream"
    assert agree >= 0.98 * len(detector.symbols), "search misses the best pair too often"


def selftest(lanes):
    generator = random.Random(1)
    _selftest_tables()
    _selftest_rnd()
    _selftest_bound(generator)
    _selftest_list(generator)
    _selftest_detector(lanes)
    print("selftest: PASS")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser(
        description="Spume-MSD reference model. Import it for its functions and the "
                    "Detector class, run --selftest for property checks, or give an "
                    "events.hex file to recompute its expected soft-bit words.")
    parser.add_argument("--selftest", action="store_true", help="run the property checks")
    parser.add_argument("--lanes", type=int, default=LANES,
                        help=f"node-evaluation lanes (default {LANES})")
    parser.add_argument("--events", help="events.hex to run through the Detector")
    parser.add_argument("--expect", help="expect.hex to compare with the recomputed words")
    parser.add_argument("--fabric-load", choices=("old", "default"), default="old",
                        help="set loaded by a frame start under a fabric reset")
    args = parser.parse_args()

    if args.selftest:
        selftest(args.lanes)
        return 0
    if not args.events:
        parser.print_help()
        return 2

    detector = Detector(args.lanes, args.fabric_load)
    detector.run(read_hex(args.events))
    words = [value for kind, value, _ in detector.expect if kind == "word"]
    print(f"{args.events}: {detector.sample_count} samples, {len(words)} soft-bit words")
    failed = bool(detector.mismatches)
    for position, what, value in detector.mismatches:
        print(f"event {position}: {what} is 0x{value:x} in the model")
    if args.expect:
        expected = [word & 0xFFFFFFFF for word in read_hex(args.expect) if word >> 56 == 0x01]
        if expected != words:
            failed = True
            print(f"{args.expect}: differs from the model")
        else:
            print(f"{args.expect}: matches")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
