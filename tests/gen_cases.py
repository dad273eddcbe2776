#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py    Testbench stimulus and expected outputs
# ---------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import glarus_cfr_model as model
from glarus_cfr_model import (ADDR_BRIDGE_STATUS, ADDR_CTRL, ADDR_DROP_COUNT, ADDR_GAIN, ADDR_ID,
                              ADDR_PULSE, ADDR_SCALE, ADDR_STATUS, ADDR_THRESHOLD, CTRL_CFR_EN,
                              CTRL_DPD_BYPASS, CTRL_MUTE, CTRL_RESET, LATENCY, pack_sample,
                              signed)

# ---------------------------------------------------------------------------
# File format
# ---------------------------------------------------------------------------

MAGIC = 0x47434652
FORMAT = 2

# stimulus word
VALID = 1 << 32
ELASTIC = 1 << 33
CORE_ASSERT = 1 << 34
CORE_RELEASE = 1 << 35
CFG_ASSERT = 1 << 36
CFG_RELEASE = 1 << 37
MEASURE_START = 1 << 38
MEASURE_END = 1 << 39
CTRL_SHIFT = 40
IDLE_START = 1 << 44
IDLE_END = 1 << 45

# expected word
EXP_VALID = 1 << 32
EXP_MUTE_SWITCH = 1 << 34
EXP_SWITCH = 1 << 35

# register program
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_WAIT_SAMPLE = 3
OP_RELEASE = 4
OP_WAIT_CORE_RELEASE = 5
OP_WAIT_CFG_RELEASE = 6
OP_ACK_AFTER = 7
OP_CFG_RESET = 8
OP_CORE_PULSE = 9
OP_CFG_RESET_DRAIN = 10
OP_READ_CORE_RESET = 11

F_ABORT = 1
F_ABORT_OK = 2
F_HELD = 4
F_IN_RESET = 8
F_CHAINED = 16

# expected outcome of a held access cut by a clk_cfg reset
HELD_PERFORMED = 1
HELD_ABANDONED = 2

# outcome asked of a read across a clk_core reset
WANT_ACKNOWLEDGED = 16
WANT_READ_AGAIN = 32

# meta words
META_FIGURES = 1
META_TEST_MODE = 2
META_SWITCH = 4

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

THRESHOLD = 1 << 20             # |x| > 0.5
GAP = 48                        # invalid samples around a CTRL write
DRAIN = 100                     # quiet samples before a register check of the data path
RESET_ENTRY = 2                 # clk_core edges that still run normally after rst_core_n falls
RESET_DROPPED = 4               # samples dropped after rst_core_n rises
RESET_DROPPED_TEST_MODE = 2
TEST_MODE_MIN_RESET = 3         # clk_core edges that rst_core_n must stay low in test mode
PRESET = 4                      # samples in reset at the start of every run
RUN_CTRL = CTRL_CFR_EN          # unmuted, CFR on, predistorter on
IDLE_CYCLES = 2100              # workload's idle window for power, after the last output

# ---------------------------------------------------------------------------
# Signals
# ---------------------------------------------------------------------------


def gaussian(rng):
    u1 = 1.0 - rng.random()
    u2 = rng.random()
    radius = math.sqrt(-2.0 * math.log(u1))
    return radius * math.cos(2 * math.pi * u2), radius * math.sin(2 * math.pi * u2)


def quantize(value):
    return max(-32768, min(32767, int(round(value * 32768))))


LOWPASS = [0.5 * (1 - math.cos(2 * math.pi * (k + 1) / 16)) *
           (0.35 if k == 7 else math.sin(math.pi * 0.35 * (k - 7)) / (math.pi * (k - 7)))
           for k in range(15)]


def background(rng, count, rms=0.14, limit=0.46):
    """Band-limited complex noise, clipped below the threshold."""
    white = [gaussian(rng) for _ in range(count + len(LOWPASS))]
    power = sum(h * h for h in LOWPASS)
    gain = rms / math.sqrt(2 * power)
    samples = []
    for n in range(count):
        re = sum(LOWPASS[k] * white[n + k][0] for k in range(len(LOWPASS))) * gain
        im = sum(LOWPASS[k] * white[n + k][1] for k in range(len(LOWPASS))) * gain
        magnitude = math.hypot(re, im)
        if magnitude > limit:
            re, im = re * limit / magnitude, im * limit / magnitude
        samples.append((quantize(re), quantize(im)))
    return samples


def find_iq(m_target, angle=0.0):
    """A sample whose squared magnitude m is exactly m_target, near the angle."""
    radius = math.sqrt(256 * m_target + 128)
    cos_a, sin_a = math.cos(angle), math.sin(angle)
    swap = abs(sin_a) > abs(cos_a)
    major = round(radius * (sin_a if swap else cos_a))
    minor_sign = cos_a if swap else sin_a
    for delta in range(0, 8192):
        for first in (major + delta, major - delta):
            if not -32768 <= first <= 32767:
                continue
            low = 256 * m_target - first * first
            high = low + 255
            if high < 0:
                continue
            second = math.isqrt(max(low, 0))
            if second * second < low:
                second += 1
            if second * second > high:
                continue
            second = -second if minor_sign < 0 else second
            if not -32768 <= second <= 32767:
                second = -second
                if not -32768 <= second <= 32767:
                    continue
            i, q = (second, first) if swap else (first, second)
            assert model.magnitude_squared(i, q) == m_target
            return i, q
    raise ValueError(f"no sample with m = {m_target}")


def scaled(sample, ratio):
    return (max(-32768, min(32767, int(round(sample[0] * ratio)))),
            max(-32768, min(32767, int(round(sample[1] * ratio)))))


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------


def q11(value):
    return max(-2048, min(2047, int(round(value * 2048))))


def q14(value):
    return max(-32768, min(32767, int(round(value * 16384))))


def pulse_word(hi, hq):
    return ((hq & 0xFFF) << 16) | (hi & 0xFFF)


def gain_word(gi, gq):
    return ((gq & 0xFFFF) << 16) | (gi & 0xFFFF)


def pulse_table(generator):
    """Hann-windowed sinc, one quarter-sample phase per 64 words. Each
    generator's carrier offset and height differ slightly, so a job taken by
    the wrong generator is seen at the output."""
    height = 2047 / 2048 - 0.015 * generator
    offset = 0.012 + 0.008 * generator
    words = []
    for phase in range(4):
        for tap in range(64):
            t = tap - 32 + phase / 4
            window = 0.5 * (1 + math.cos(math.pi * t / 33)) if abs(t) < 33 else 0.0
            core = 1.0 if t == 0 else math.sin(math.pi * 0.45 * t) / (math.pi * 0.45 * t)
            value = height * core * window
            words.append(pulse_word(q11(value * math.cos(2 * math.pi * offset * t)),
                                    q11(value * math.sin(2 * math.pi * offset * t))))
    return words


def scale_table(threshold):
    """g(m) = 1 - sqrt(T2 / m) at each segment start, with the slope to the next."""
    def g(m):
        if m <= threshold:
            return 0
        return min(32767, int(round((1 - math.sqrt(threshold / m)) * 32768)))
    starts = [g(index << 15) for index in range(257)]
    return [(starts[index] & 0xFFFF) | (((starts[index + 1] - starts[index]) & 0xFFFF) << 16)
            for index in range(256)]


def unique_words(words):
    seen = set()
    result = []
    for word in words:
        while word in seen:
            word = (word + 0x10000) & 0xFFFFFFFF
        seen.add(word)
        result.append(word)
    return result


def gain_tables(compressed=False):
    """Memory polynomial gains, index r = |y| in 1/256 of full scale."""
    tables = [[], [], []]
    for index in range(256):
        r = index / 256
        if compressed:
            g0 = complex(0.30 + 0.45 * r, 0.05 + 0.25 * r)
            g1 = complex(-0.12 - 0.09 * r, 0.04 + 0.07 * r)
            g2 = complex(0.05 + 0.08 * r, -0.06 - 0.05 * r)
        else:
            g0 = (1 + 0.04 * r + 0.12 * r * r) * complex(math.cos(0.02 + 0.15 * r * r),
                                                         math.sin(0.02 + 0.15 * r * r))
            g1 = complex(-0.06 - 0.05 * r, 0.02 + 0.04 * r)
            g2 = complex(0.015 + 0.05 * r, -0.01 - 0.04 * r)
        for tap, gain in enumerate((g0, g1, g2)):
            tables[tap].append(gain_word(q14(gain.real), q14(gain.imag)))
    return [unique_words(t) for t in tables]


# ---------------------------------------------------------------------------
# Run builder
# ---------------------------------------------------------------------------


class Run:
    def __init__(self, name, num_pulse_gen, seed, summary):
        self.name = name
        self.num_pulse_gen = num_pulse_gen
        self.seed = seed
        self.summary = summary
        self.rng = random.Random(seed)
        self.tables = model.Tables(num_pulse_gen)
        self.regs = model.Registers(self.tables)
        self.entries = []
        self.ops = []
        self.segments = []
        self.ctrl = CTRL_RESET
        self.lost_outputs = set()
        self.mute_switch = set()
        self.switch_windows = []
        self.alternates = {}
        self.model_invalid = set()
        self.pending_flags = 0
        self.dropped_left = 0
        self.in_core_reset = True
        self.holding = None
        self.tables_dirty = False
        self.core_releases = 0
        self.cfg_releases = 0
        self.drops_accounted = {}
        self.meta_flags = 0
        self.last_hold = -1000
        self.last_active = -1000
        self.final = None
        self.scratch = False
        self.loaded = {}

        # both resets are asserted from time zero
        self.append([None] * PRESET)
        self.pending_flags |= CORE_RELEASE | CFG_RELEASE
        self.core_releases = 1
        self.cfg_releases = 1
        self.in_core_reset = False
        self.new_segment()
        self.append([None] * 4)

    # Sample stream

    def append(self, samples, flags=0):
        first = len(self.entries)
        for sample in samples:
            word = 0
            if sample is not None:
                word |= VALID | pack_sample(*sample)
                if not self.ctrl & CTRL_MUTE:
                    if self.tables_dirty:
                        raise AssertionError(f"{self.name}: unmuted sample before tables settle")
                    self.last_active = len(self.entries)
            if self.in_core_reset or self.dropped_left:
                self.model_invalid.add(len(self.entries))
            if self.dropped_left:
                self.dropped_left -= 1
            word |= self.pending_flags | flags | (self.ctrl << CTRL_SHIFT)
            self.pending_flags = 0
            self.entries.append(word)
        return first

    def index(self):
        return len(self.entries)

    def new_segment(self):
        self.segments.append([len(self.entries), None])

    def hold(self):
        """An invalid sample that the bench repeats until the next release,
        after enough quiet samples for register checks of a drained path."""
        if self.index() - self.last_active < DRAIN:
            self.append([None] * (DRAIN - (self.index() - self.last_active)))
        self.new_segment()
        self.holding = self.append([None], ELASTIC)
        self.last_hold = self.holding

    def release(self):
        self.op(OP_RELEASE)
        self.segments[-1][1] = self.tables.copy()
        self.holding = None
        self.tables_dirty = False

    # Register program

    def op(self, code, flags=0, address=0, data=0, aux=0):
        self.ops.append((code, flags, address, data & 0xFFFFFFFF, aux))

    def wait_sample(self, index):
        if self.holding is not None and index > self.holding:
            raise AssertionError(f"{self.name}: wait for sample {index} behind a hold")
        self.op(OP_WAIT_SAMPLE, aux=index)

    def write(self, address, data, flags=0, deadline=0, apply=True):
        if address == ADDR_DROP_COUNT:
            self.account_drops()
        if self.regs.table_slot(address) is not None and self.regs.ctrl & CTRL_MUTE:
            unchanged = self.regs.read(address) == data & (0xFFFFFF if address == ADDR_THRESHOLD else 0xFFFFFFFF)
            if self.holding is None and not unchanged:
                self.tables_dirty = True
        self.op(OP_WRITE, flags, address, data, deadline)
        performed = apply and self.regs.ctrl & CTRL_MUTE and not flags & (F_ABORT | F_ABORT_OK)
        if performed and self.table_word(address):
            self.loaded.setdefault(address, self.index())
        if apply:
            self.regs.write(address, data)

    def read(self, address, flags=0, expect=None, mask=0xFFFFFFFF):
        if address == ADDR_DROP_COUNT:
            self.account_drops()
        if expect is None:
            expect = self.regs.read(address)
        unknown = self.table_word(address) and address not in self.loaded and not self.scratch
        if unknown and self.regs.ctrl & CTRL_MUTE:
            raise AssertionError(f"{self.name}: read of table word {address:04x} that was never loaded")
        self.op(OP_READ, flags, address, expect & mask, mask)

    def table_word(self, address):
        slot = self.regs.table_slot(address)
        return slot is not None and slot[0] != "threshold"

    def set_ctrl(self, value, gap=GAP):
        """Change CTRL inside a run of invalid samples."""
        start = self.append([None] * gap)
        self.wait_sample(start + 1)
        self.write(ADDR_CTRL, value, deadline=start + gap)
        self.ctrl = value
        for n in range(start, start + gap):
            self.entries[n] = (self.entries[n] & ~(0xF << CTRL_SHIFT)) | (value << CTRL_SHIFT)

    def mute_in_traffic(self, samples, value):
        """Set MUTE while valid samples keep coming. The write lands at an
        unknown sample inside the window, and the bench accepts the switch
        to zero output at any sample there, once."""
        if not value & CTRL_MUTE or self.ctrl & CTRL_MUTE:
            raise AssertionError(f"{self.name}: mute_in_traffic only mutes")
        start = self.append(samples)
        self.wait_sample(start + 1)
        self.write(ADDR_CTRL, value, deadline=start + len(samples))
        self.ctrl = value
        self.mute_switch.update(range(start, start + len(samples)))

    def switch_in_traffic(self, samples, value):
        """Change CFR_EN or DPD_BYPASS between valid samples. The write is
        issued once the sample before the window is in, and the new bits
        take effect at an unknown sample inside the window."""
        if (value ^ self.ctrl) & CTRL_MUTE or self.ctrl & CTRL_MUTE:
            raise AssertionError(f"{self.name}: switch_in_traffic keeps the block unmuted")
        self.wait_sample(self.index() - 1)
        start = self.append(samples)
        self.write(ADDR_CTRL, value, deadline=start + len(samples))
        self.ctrl = value
        self.switch_windows.append((start, start + len(samples), value))
        self.meta_flags |= META_SWITCH

    # Table loads

    def load(self, address, words, indices=None):
        for index in (range(len(words)) if indices is None else sorted(indices)):
            self.write(address + index, words[index])

    # Resets

    def close_epoch(self):
        k = self.index()
        if k - self.last_hold < LATENCY + 8:
            raise AssertionError(f"{self.name}: reset too close to a hold")
        self.account_drops(upto=k)
        self.lost_outputs.update(range(max(0, k - LATENCY + RESET_ENTRY), k))

    def core_reset(self, length, samples, cfg=False, cfg_release_delay=0, apply_after=None):
        """clk_core reset (and clk_cfg reset with cfg) from the next sample on,
        released after length samples."""
        self.close_epoch()
        self.pending_flags |= CORE_ASSERT | (CFG_ASSERT if cfg else 0)
        self.in_core_reset = True
        self.regs.reset_core()
        self.regs.core_reset_seen()
        if cfg:
            self.regs.reset_cfg()
        self.ctrl = CTRL_RESET
        self.append(samples[:length])
        self.segments.append([self.index(), self.tables.copy()])
        self.pending_flags |= CORE_RELEASE
        if cfg and cfg_release_delay == 0:
            self.pending_flags |= CFG_RELEASE
        self.core_releases += 1
        self.in_core_reset = False
        self.dropped_left = RESET_DROPPED_TEST_MODE if self.meta_flags & META_TEST_MODE else RESET_DROPPED
        if cfg and cfg_release_delay:
            self.append(samples[length:length + cfg_release_delay])
            self.pending_flags |= CFG_RELEASE
            length += cfg_release_delay
        if cfg:
            self.cfg_releases += 1
        if apply_after:
            apply_after()
        self.append(samples[length:])

    def cfg_reset_pulse(self, delay, cycles):
        """clk_cfg reset asserted delay clk_cfg edges after the next
        transfer is issued, and held over cycles rising edges."""
        self.op(OP_CFG_RESET, data=delay, aux=cycles)
        self.regs.reset_cfg()
        self.cfg_releases += 1

    def core_pulse(self, length_ps, settle):
        """clk_core reset of length_ps between two clk_cfg edges, while the
        stream is held, then a wait of settle clk_cfg edges."""
        if self.holding is None:
            raise AssertionError(f"{self.name}: core_pulse outside a hold")
        self.op(OP_CORE_PULSE, data=settle, aux=length_ps)
        self.regs.reset_core()
        self.regs.core_reset_seen()
        self.core_releases += 1
        self.ctrl = CTRL_RESET

    def cfg_reset_at_drain(self, outcome, lead_ps, cycles):
        """clk_cfg reset whose pin falls lead_ps before the core would start a
        table access held by the drain after the last CTRL write, held over
        cycles rising edges. The next transfer is the held access."""
        self.op(OP_CFG_RESET_DRAIN, flags=outcome, data=lead_ps, aux=cycles)
        self.regs.reset_cfg()
        self.cfg_releases += 1

    def read_across_core_reset(self, address, cycles, want=0):
        """A read with rst_core_n falling cycles clk_core cycles after the core
        answers it, while the stream is held. The bench places the fall for
        the outcome wanted, and checks the word read before the reset or the
        one read again after it."""
        if self.holding is None:
            raise AssertionError(f"{self.name}: read_across_core_reset outside a hold")
        if self.table_word(address) and address not in self.loaded and not self.scratch:
            raise AssertionError(f"{self.name}: read of table word {address:04x} that was never loaded")
        before = self.regs.read(address)
        self.regs.reset_core()
        self.regs.core_reset_seen()
        self.core_releases += 1
        self.ctrl = CTRL_RESET
        after = self.regs.read(address)
        self.op(OP_READ_CORE_RESET, flags=cycles | want, address=address, data=before, aux=after)

    def cfg_reset(self, length, samples):
        self.pending_flags |= CFG_ASSERT
        self.regs.reset_cfg()
        self.append(samples[:length])
        self.pending_flags |= CFG_RELEASE
        self.cfg_releases += 1
        self.append(samples[length:])

    # Model

    def model_sample(self, n):
        word = self.entries[n]
        valid = bool(word & VALID) and n not in self.model_invalid
        ctrl = (word >> CTRL_SHIFT) & 7
        return (valid, word & 0xFFFFFFFF, ctrl & CTRL_MUTE, ctrl & CTRL_CFR_EN, ctrl & CTRL_DPD_BYPASS)

    def segment_bounds(self):
        bounds = []
        for k, (start, tables) in enumerate(self.segments):
            end = self.segments[k + 1][0] if k + 1 < len(self.segments) else len(self.entries)
            bounds.append((start, end, tables if tables is not None else self.tables))
        return bounds

    def simulate_segment(self, start, end, tables, trace=False):
        samples = [self.model_sample(n) for n in range(start, end)]
        return model.simulate(samples, tables, trace)

    def account_drops(self, upto=None):
        upto = self.index() if upto is None else upto
        for start, end, tables in self.segment_bounds():
            if start >= upto:
                continue
            end = min(end, upto)
            result = self.simulate_segment(start, end, tables)
            count = sum(1 for p in result.peaks if p["generator"] is None and p["release"] < end - start)
            new = count - self.drops_accounted.get(start, 0)
            if new:
                self.regs.add_drops(new)
            self.drops_accounted[start] = count

    def drop_check(self):
        self.wait_sample(self.index() - 1)
        self.read(ADDR_DROP_COUNT)

    def finish(self):
        self.append([None] * (LATENCY + 8))
        self.wait_sample(self.index() - 1)
        self.op(OP_END)
        expected = [(0, 0)] * len(self.entries)
        results = []
        for start, end, tables in self.segment_bounds():
            result = self.simulate_segment(start, end, tables)
            results.append((start, end, tables, result))
            expected[start:end] = result.output
        assert len(expected) == len(self.entries)
        switching = set()
        for start, end, new in self.switch_windows:
            if not self.scratch:
                self.resolve_switch(start, end, new, expected)
            switching.update(range(start, end))
        for n in self.mute_switch:
            if expected[n][1] == 0:
                raise AssertionError(f"{self.name}: sample {n} in a mute window has a zero output,"
                                     " which hides where MUTE lands")
        expected_words = []
        for n, (valid, data) in enumerate(expected):
            if n in self.lost_outputs or n in self.model_invalid:
                valid, data = 0, 0
            expected_words.append((EXP_VALID if valid else 0) |
                                  (EXP_MUTE_SWITCH if n in self.mute_switch else 0) |
                                  (EXP_SWITCH if n in switching else 0) | data)
        self.final = (expected_words, results)
        self.check_program()
        if not self.scratch:
            self.check_loads()
        return self

    def resolve_switch(self, start, end, new, expected):
        """Outputs for each sample at which a CTRL change inside a window can
        land. Before it the output is that of the old bits, at it and one
        sample later it mixes the two, and from two samples on it is that of
        the new bits. Nothing else may depend on where it lands."""
        segment = [b for b in self.segment_bounds() if b[0] <= start and end + 2 <= b[1]]
        if len(segment) != 1:
            raise AssertionError(f"{self.name}: switch window at {start} crosses a segment")
        first, last, tables = segment[0]
        for n in range(start, end + 2):
            if not self.entries[n] & VALID or n in self.model_invalid:
                raise AssertionError(f"{self.name}: invalid sample {n} around a switch window")
        saved = self.entries[start:end]

        def outputs(landing):
            for n in range(landing, end):
                self.entries[n] = (self.entries[n] & ~(0xF << CTRL_SHIFT)) | (new << CTRL_SHIFT)
            result = self.simulate_segment(first, last, tables).output
            self.entries[start:end] = saved
            return [data for _, data in result]

        old_out = outputs(end)
        new_out = outputs(start)
        if old_out[:start - first] != new_out[:start - first]:
            raise AssertionError(f"{self.name}: outputs before the switch window at {start} depend on it")
        mixed = {}
        for landing in range(start + 1, end):
            out = outputs(landing)
            k = landing - first
            if out[:k] != old_out[:k] or out[k + 2:] != new_out[k + 2:]:
                raise AssertionError(f"{self.name}: switch at {landing} changes more than two outputs")
            if out[k] == old_out[k]:
                raise AssertionError(f"{self.name}: switch at {landing} is not seen at the output")
            mixed.setdefault(landing, [0, 0])[0] = out[k]
            mixed.setdefault(landing + 1, [0, 0])[1] = out[k + 1]
        for n in range(start, end + 2):
            first_mix, second_mix = mixed.get(n, (0, 0))
            self.alternates[n] = (first_mix, second_mix, new_out[n - first])
        for n in range(end, last):
            expected[n] = (expected[n][0], new_out[n - first])

    def check_loads(self):
        """The RAMs power up with unknown contents, while the model's tables
        start as zero words. Each segment is therefore simulated again with
        every word that is not loaded by its opening hold set at random, and
        no checked output may change."""
        rng = random.Random(self.seed)
        for (start, end, tables), (_, _, _, result) in zip(self.segment_bounds(), self.final[1]):
            filled = tables.copy()
            windows = [(filled.scale, ADDR_SCALE)] + list(zip(filled.gain, ADDR_GAIN))
            windows += [(filled.pulse[k], ADDR_PULSE + 0x100 * k) for k in range(self.num_pulse_gen)]
            for table, window in windows:
                for index in range(256):
                    if self.loaded.get(window + index, start + 2) > start + 1:
                        table[index] = rng.getrandbits(32)
            output = self.simulate_segment(start, end, filled).output
            for n in range(start, end):
                if n in self.lost_outputs or n in self.model_invalid:
                    continue
                if output[n - start] != result.output[n - start]:
                    raise AssertionError(f"{self.name}: output of sample {n} depends on a table word"
                                         " that is not loaded before it")

    def check_program(self):
        holds = [n for n, w in enumerate(self.entries) if w & ELASTIC]
        released = 0
        for code, flags, address, data, aux in self.ops:
            if code == OP_RELEASE:
                released += 1
            if code == OP_WAIT_SAMPLE:
                blocking = [h for h in holds if h < aux]
                if len(blocking) > released:
                    raise AssertionError(f"{self.name}: program waits for sample {aux} behind a hold")
        if released != len(holds):
            raise AssertionError(f"{self.name}: {len(holds)} holds, {released} releases")

    # Statistics

    def peaks(self):
        found = []
        for start, end, tables, result in self.final[1]:
            for p in result.peaks:
                found.append(dict(p, n=p["n"] + start, base=p["base"] + start))
        return found

    # Case files

    def write_files(self, directory):
        expected_words, _ = self.final
        header = (f"// Generated by tests/gen_cases.py for run {self.name} "
                  f"(NUM_PULSE_GEN {self.num_pulse_gen}, seed {self.seed}). Do not edit.\n"
                  f"// {self.summary}\n")
        transfers = sum(1 for o in self.ops if o[0] in (OP_WRITE, OP_READ))
        meta = [MAGIC, FORMAT, self.num_pulse_gen, len(self.entries), len(self.ops), self.meta_flags,
                transfers, self.core_releases, self.cfg_releases]
        with open(os.path.join(directory, f"{self.name}.meta.hex"), "w") as f:
            f.write(header)
            f.write("// magic, format, NUM_PULSE_GEN, samples, operations, flags, transfers,"
                    " clk_core releases, clk_cfg releases\n")
            for word in meta:
                f.write(f"{word:08x}\n")
        with open(os.path.join(directory, f"{self.name}.in.hex"), "w") as f:
            f.write(header)
            f.write("// [45:44] idle window marks, [43:40] CTRL, [39:33] flags, [32] tvalid, [31:0] tdata\n")
            for word in self.entries:
                f.write(f"{word:012x}\n")
        with open(os.path.join(directory, f"{self.name}.exp.hex"), "w") as f:
            f.write(header)
            f.write("// [35] CTRL change may land here, [34] mute may start here, [32] tvalid, [31:0] tdata,"
                    " 74 cycles after the input\n")
            for word in expected_words:
                f.write(f"{word:09x}\n")
        if self.alternates:
            with open(os.path.join(directory, f"{self.name}.alt.hex"), "w") as f:
                f.write(header)
                f.write("// @sample, then [95:64] output with the new CTRL bits, [63:32] output one sample"
                        " after the change, [31:0] output at the change\n")
                for n in sorted(self.alternates):
                    first_mix, second_mix, new = self.alternates[n]
                    f.write(f"@{n:x}\n{new:08x}{second_mix:08x}{first_mix:08x}\n")
        with open(os.path.join(directory, f"{self.name}.ops.hex"), "w") as f:
            f.write(header)
            f.write("// [95:88] operation, [87:80] flags, [79:64] address, [63:32] data, [31:0] argument\n")
            for code, flags, address, data, aux in self.ops:
                f.write(f"{code:02x}{flags:02x}{address:04x}{data:08x}{aux:08x}\n")


# ---------------------------------------------------------------------------
# Peak construction
# ---------------------------------------------------------------------------


def peak_triple(m_peak, u, v, angle):
    """Samples n-1, n, n+1 with m exactly m_peak - u, m_peak, m_peak - v."""
    return [find_iq(m_peak - u, angle - 0.15), find_iq(m_peak, angle), find_iq(m_peak - v, angle + 0.15)]


def rounded_centre(m_peak, u, v):
    a, b2, q = model.rounded_offset(m_peak - u, m_peak, m_peak - v)
    base, phase = model.base_and_phase(0, a, q)
    return base - phase / 4


def place(samples, n, triple, threshold=THRESHOLD):
    """Put a peak at n and taper n-2 and n+2 below the threshold."""
    samples[n - 1:n + 2] = triple
    for side, neighbour in ((n - 2, triple[0]), (n + 2, triple[2])):
        if 0 <= side < len(samples):
            limit = min(model.magnitude_squared(*neighbour), threshold) * 0.5
            current = model.magnitude_squared(*samples[side])
            if current > limit:
                samples[side] = scaled(samples[side], math.sqrt(limit / current))


def random_offset_peak(rng, low=0.55, high=0.98, centred=False):
    """A peak with a random sub-sample offset and curvature, or a symmetric
    one, which uses phase 0 only and keeps table loads short."""
    height = rng.uniform(low, high)
    m_peak = int(height * height * (1 << 22))
    spread = int(m_peak * rng.uniform(0.25, 0.8))
    d = 0.0 if centred else rng.uniform(-0.5, 0.5)
    u = max(1, int(spread * (1 + 2 * d) / 2))
    v = max(0, int(spread * (1 - 2 * d) / 2))
    return m_peak, u, v


def capacity_traffic(rng, count, num_pulse_gen, start_gap=40, end_gap=40, low=0.55, high=0.98):
    """Background with peaks as dense as the generators allow: every
    num_pulse_gen-th rounded peak centre is exactly 64 or more samples on."""
    samples = background(rng, count)
    centres = []
    n = start_gap
    while True:
        m_peak, u, v = random_offset_peak(rng, low, high)
        centre = rounded_centre(m_peak, u, v)
        if len(centres) >= num_pulse_gen:
            n = max(n, math.ceil(centres[-num_pulse_gen] + 64 - centre))
        if n >= count - end_gap:
            break
        place(samples, n, peak_triple(m_peak, u, v, rng.uniform(-math.pi, math.pi)))
        centres.append(n + centre)
        n += rng.choice((12, 12, 13, 14))
    return samples, centres


def ring_traffic(rng, count, low, high):
    """Samples of random phase with magnitudes between low and high."""
    samples = []
    for _ in range(count):
        radius = rng.uniform(low, high)
        angle = rng.uniform(-math.pi, math.pi)
        samples.append((quantize(radius * math.cos(angle)), quantize(radius * math.sin(angle))))
    return samples


def sparse_traffic(rng, count, spacing, start_gap=20, end_gap=20, centred=True):
    samples = background(rng, count)
    n = start_gap
    positions = []
    while n < count - end_gap:
        m_peak, u, v = random_offset_peak(rng, centred=centred)
        place(samples, n, peak_triple(m_peak, u, v, rng.uniform(-math.pi, math.pi)))
        positions.append(n)
        n += spacing + rng.randrange(4)
    return samples, positions


# ---------------------------------------------------------------------------
# Table loads for what a run uses
# ---------------------------------------------------------------------------


def used_entries(run, since=0):
    """Scale, pulse and gain words that the run's unmuted samples read, in
    the segments from stimulus index since on. Each segment runs with its
    own tables, because a later reset or write can change THRESHOLD and with
    it every candidate."""
    scale = set()
    pulse = set()
    gain = [set(), set(), set()]
    for start, end, tables in run.segment_bounds():
        if start < since:
            continue
        result = run.simulate_segment(start, end, tables, trace=True)
        for c in result.candidates.values():
            scale.add(c["index"])
        for job in result.jobs:
            pulse.add((job["generator"], job["phase"]))
        switching = set()
        for first, last, _ in run.switch_windows:
            switching.update(range(first, last))
        for s in range(end - start):
            if result.valid[s] and not result.mute[s] and (not result.bypass[s] or start + s in switching):
                for tap in range(3):
                    gain[tap].add(result.index[s])
    return scale, pulse, gain


def load_used(run, scale_words, pulse_words, gain_words, plan):
    """plan is the stream that will follow, built on a scratch run."""
    scale, pulse, gain = used_entries(plan)
    run.load(ADDR_SCALE, scale_words, scale)
    for generator, phase in sorted(pulse):
        run.load(ADDR_PULSE + 0x100 * generator, pulse_words[generator], range(64 * phase, 64 * phase + 64))
    for tap in range(3):
        run.load(ADDR_GAIN[tap], gain_words[tap], gain[tap])


def segment_jobs(run):
    """Jobs of the open segment so far, with absolute sample indices."""
    start = run.segments[-1][0]
    tables = run.segments[-1][1] if run.segments[-1][1] is not None else run.tables
    result = run.simulate_segment(start, run.index(), tables)
    return [dict(job, n=job["n"] + start, base=job["base"] + start) for job in result.jobs]


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

class Context:
    def __init__(self, num_pulse_gen):
        self.num_pulse_gen = num_pulse_gen
        self.pulse = [pulse_table(k) for k in range(num_pulse_gen)]
        self.scale = scale_table(THRESHOLD)
        self.gain = gain_tables()


def standard_tables(run, context):
    run.tables.threshold = THRESHOLD
    run.tables.scale = list(context.scale)
    run.tables.gain = [list(t) for t in context.gain]
    run.tables.pulse = [list(t) for t in context.pulse]


def two_pass(build, name, context, seed, summary):
    """Build once on a scratch run with every table in place to find the
    entries the stream reads, then again loading only those."""
    plan = Run(name, context.num_pulse_gen, seed, summary)
    plan.scratch = True
    standard_tables(plan, context)
    build(plan, context, None)
    plan.finish()
    run = Run(name, context.num_pulse_gen, seed, summary)
    build(run, context, plan)
    return run.finish()


def initial_load(run, context, plan, threshold=THRESHOLD):
    run.write(ADDR_THRESHOLD, threshold)
    if plan is None:
        standard_tables(run, context)
    else:
        load_used(run, context.scale, context.pulse, context.gain, plan)


def build_workload(run, context, plan):
    run.meta_flags |= META_FIGURES
    traffic, centres = capacity_traffic(run.rng, 3000, context.num_pulse_gen)
    run.hold()
    initial_load(run, context, plan)
    run.release()
    run.set_ctrl(RUN_CTRL)
    first = run.append(traffic)
    last = run.index() - 1
    run.entries[first] |= MEASURE_START
    run.entries[last] |= MEASURE_END

    # idle window for power, from after the last output, with no register traffic
    run.append([None] * (LATENCY + 8 + IDLE_CYCLES))
    run.entries[last + LATENCY + 4] |= IDLE_START
    run.entries[last + LATENCY + 4 + IDLE_CYCLES] |= IDLE_END
    run.drop_check()
    run.read(ADDR_STATUS)


def build_overload(run, context, plan):
    generators = context.num_pulse_gen
    segments = []
    for extra in (1, 2, 3, 1, 2, 3):
        samples = background(run.rng, 160, rms=0.1)
        n = 24
        for k in range(generators + extra):
            m_peak, u, v = random_offset_peak(run.rng, centred=k % 2 == 0)
            place(samples, n, peak_triple(m_peak, u, v, run.rng.uniform(-3, 3)))
            n += 9 + run.rng.randrange(3)
        segments.append(samples)
    run.hold()
    initial_load(run, context, plan)
    run.release()
    run.set_ctrl(RUN_CTRL | CTRL_DPD_BYPASS)
    for samples in segments[:3]:
        run.append(samples)
    run.append([None] * DRAIN)
    run.drop_check()
    run.write(ADDR_DROP_COUNT, 0x5A5A)
    run.read(ADDR_DROP_COUNT)
    for samples in segments[3:]:
        run.append(samples)
    run.append([None] * DRAIN)
    run.drop_check()
    run.write(ADDR_DROP_COUNT, 0)
    run.read(ADDR_DROP_COUNT)


def window_groups(rng, generators):
    """Short sample groups, each for one selector or dispatch case."""
    groups = []
    m_high = int(0.8 * 0.8 * (1 << 22))
    quiet = 90

    def group(length=quiet):
        return background(rng, length, rms=0.06, limit=0.3)

    # DR-1: d near -1/2 and +1/2 at window position 0
    g = group()
    place(g, 20, peak_triple(m_high, 1, 400000, 0.3))
    place(g, 24, peak_triple(m_high - 500000, 20000, 30000, 1.0))
    groups.append(("d -1/2 at position 0", g))
    g = group()
    place(g, 20, peak_triple(m_high, 300000, 0, -2.0))
    groups.append(("d +1/2 at position 0, plateau", g))

    # DR-1: d near -1/2 and +1/2 at window position 7
    g = group()
    place(g, 20, peak_triple(m_high - 400000, 90000, 80000, 2.0))
    place(g, 27, peak_triple(m_high, 1, 500000, 0.7))
    groups.append(("d -1/2 at position 7", g))
    g = group()
    place(g, 20, peak_triple(m_high - 400000, 90000, 80000, -1.0))
    place(g, 27, peak_triple(m_high, 250000, 0, 2.5))
    groups.append(("d +1/2 at position 7, base at 8", g))

    # candidate in the release cycle opens the next window
    g = group()
    place(g, 20, peak_triple(m_high - 300000, 60000, 60000, 0.1))
    place(g, 28, peak_triple(m_high, 50000, 70000, 1.1))
    place(g, 36, peak_triple(m_high - 100000, 70000, 50000, 2.1))
    groups.append(("candidates at w, w+8 and w+16", g))

    # selector tie and strictly greater
    g = group()
    place(g, 20, peak_triple(m_high, 60000, 90000, 0.4))
    place(g, 24, peak_triple(m_high, 90000, 60000, -2.4))
    groups.append(("tie keeps the held peak", g))
    g = group()
    place(g, 20, peak_triple(m_high, 60000, 90000, 0.4))
    place(g, 24, peak_triple(m_high + 1, 90000, 60000, -2.4))
    groups.append(("greater by one replaces", g))
    g = group()
    place(g, 20, peak_triple(m_high, 60000, 90000, 0.4))
    place(g, 25, peak_triple(m_high - 1, 90000, 60000, -2.4))
    groups.append(("smaller by one is ignored", g))

    # m differing only in the low bits, bit 5 deciding the compare
    m_low = m_high & ~63
    for held, later, label in ((m_low + 31, m_low + 32, "greater by bit 5 alone replaces"),
                               (m_low, m_low + 32, "greater by 32 replaces"),
                               (m_low + 32, m_low + 1, "smaller with bit 5 clear is ignored")):
        g = group()
        place(g, 20, peak_triple(held, 60000, 90000, 0.4))
        place(g, 24, peak_triple(later, 90000, 60000, -2.4))
        groups.append((label, g))

    # plateaus and the strict threshold
    g = group()
    place(g, 20, peak_triple(m_high, 80000, 0, 1.5))
    g[22] = find_iq(m_high, 1.7)
    g[23] = find_iq(m_high - 200000, 1.9)
    place(g, 40, peak_triple(THRESHOLD, 50000, 60000, -1.5))
    place(g, 60, peak_triple(THRESHOLD + 1, 50000, 60000, -0.5))
    groups.append(("three-sample plateau, m equal to T2 and T2 + 1", g))

    # DR-2: each side of |d| = 1/8 and 3/8, both signs, and exact ties
    g = group(40 + 20 * 14 + 40)
    n = 40
    t = 20000
    cases = [(3 * t + 2, 5 * t + 3), (3 * t, 5 * t), (3 * t + 1, 5 * t + 2),
             (7 * t - 1, t), (7 * t, t), (7 * t + 1, t)]
    cases = [(u, v) for (v, u) in cases] + [(u, v) for (u, v) in cases]
    cases += [(t, t), (1, 7 * t + 7)]
    for k, (u, v) in enumerate(cases):
        place(g, n, peak_triple(m_high, u, v, 0.5 * k))
        n += 20
    groups.append(("rounding either side of 1/8 and 3/8", g))

    # a full set of generators, then a fifth peak whose base is 64 or 63 samples on
    spacing = 64 // generators
    flat = (120000, 120000)
    for first, fifth, label in (((200000, 200000), flat, "bases 64 apart, d = 0"),
                                ((200000, 100000), flat, "bases 63 apart, first d = +1/4"),
                                ((200000, 0), (200000, 0), "bases 64 apart, both d = +1/2")):
        g = group(220)
        n = 30
        place(g, n, peak_triple(m_high, first[0], first[1], 0.2))
        for k in range(1, generators):
            place(g, n + spacing * k, peak_triple(m_high - 1000 * k, flat[0], flat[1], 0.2 + k))
        place(g, n + 64, peak_triple(m_high, fifth[0], fifth[1], -1.0))
        place(g, n + 64 + spacing, peak_triple(m_high - 5000, flat[0], flat[1], 1.3))
        place(g, n + 64 + 2 * spacing + 1, peak_triple(m_high - 6000, flat[0], flat[1], 2.3))
        groups.append((label, g))
    return groups


def build_windows(run, context, plan):
    groups = window_groups(run.rng, context.num_pulse_gen)
    run.hold()
    initial_load(run, context, plan)
    run.release()
    run.set_ctrl(RUN_CTRL | CTRL_DPD_BYPASS)
    for label, samples in groups:
        run.append(samples)
    run.append([None] * DRAIN)
    run.drop_check()


def build_gain_index(run, context, plan):
    boundaries = [1, 2, 3, 15, 16, 64, 100, 127, 128, 200, 254, 255]
    samples = []
    for k in boundaries:
        target = 16384 * k * k
        below = None
        for total in range(target - 1, target - 4096, -1):
            for yi in range(math.isqrt(total), 0, -1):
                yq = math.isqrt(total - yi * yi)
                if yq * yq == total - yi * yi and yq > 0 and yi < 32768:
                    below = (yi, yq)
                    break
                if yi * yi < total // 2:
                    break
            if below:
                break
        assert below and model.gain_index(*below) == k - 1
        rows = [below, (128 * k if k < 256 else 32767, 0), (-below[1], below[0]), (0, -128 * k),
                (128 * k - 1, 0), (-(128 * k - 1), 1)]
        for yi, yq in rows:
            yi = max(-32768, min(32767, yi))
            samples += [(yi, yq), (0, 0), (0, 0)]
    samples += [(-32768, -32768), (0, 0), (0, 0), (32767, 32767), (0, 0), (0, 0),
                (32640, 0), (0, 0), (0, 0), (32639, 0), (0, 0), (0, 0)]
    # consecutive samples mix the three taps
    samples += [(128 * k, 64 * k - 1) for k in range(1, 200, 7)]
    compressed = gain_tables(compressed=True)
    run.hold()
    if plan is None:
        run.tables.gain = [list(t) for t in compressed]
    else:
        _, _, gain = used_entries(plan)
        for tap in range(3):
            run.load(ADDR_GAIN[tap], compressed[tap], gain[tap])
    run.release()
    run.set_ctrl(0)
    run.append(samples)
    run.append([None] * 10)
    run.set_ctrl(CTRL_DPD_BYPASS)
    run.append(samples[:24])


def build_control(run, context, plan):
    rng = run.rng
    settings = [RUN_CTRL, 0, RUN_CTRL, RUN_CTRL | CTRL_DPD_BYPASS, RUN_CTRL, CTRL_MUTE | CTRL_CFR_EN,
                RUN_CTRL, CTRL_MUTE | CTRL_CFR_EN | CTRL_DPD_BYPASS, CTRL_DPD_BYPASS, RUN_CTRL]
    pieces = []
    for k, setting in enumerate(settings):
        samples, _ = sparse_traffic(rng, 220, 15, start_gap=2, end_gap=3)
        if k == 6:
            # unmuted traffic right after a muted stretch full of peaks starts without peaks
            samples[:70] = background(rng, 70)
        pieces.append(samples)
    quiet_before = background(rng, 80)
    window = background(rng, 40)
    muted_after = background(rng, 30)

    # changes between valid samples, each window below the threshold but for
    # the peaks placed in it
    lead = sparse_traffic(rng, 90, 15, start_gap=4, end_gap=4)[0]
    bypass_on = ring_traffic(rng, GAP, 0.2, 0.45)
    place(bypass_on, 12, peak_triple(int(0.8 * 0.8 * (1 << 22)), 90000, 60000, 0.7))
    place(bypass_on, 30, peak_triple(int(0.75 * 0.75 * (1 << 22)), 50000, 80000, -2.1))
    between = sparse_traffic(rng, 90, 15, start_gap=4, end_gap=4)[0]
    bypass_off = ring_traffic(rng, GAP, 0.2, 0.45)
    place(bypass_off, 20, peak_triple(int(0.85 * 0.85 * (1 << 22)), 70000, 70000, 2.6))
    around_peak = ring_traffic(rng, 60 + GAP, 0.2, 0.45)
    place(around_peak, 59, peak_triple(int(0.9 * 0.9 * (1 << 22)), 80000, 110000, 1.2))
    cfr_off = ring_traffic(rng, 60, 0.5, 0.98)
    large = ring_traffic(rng, GAP + 40, 0.5, 0.98)

    run.hold()
    initial_load(run, context, plan)
    run.release()
    for setting, samples in zip(settings, pieces):
        run.set_ctrl(setting)
        run.append(samples)

    # DR-8: DPD_BYPASS set and cleared between valid samples, so that the
    # products of samples on either side of the change meet in one output
    run.set_ctrl(RUN_CTRL)
    run.append(lead)
    run.switch_in_traffic(bypass_on, RUN_CTRL | CTRL_DPD_BYPASS)
    run.append(between)
    run.switch_in_traffic(bypass_off, RUN_CTRL)

    # CFR_EN cleared from the sample after a peak at the earliest, so that the
    # later half of its pulse meets samples that entered with CFR off
    run.append(around_peak[:60])
    run.switch_in_traffic(around_peak[60:], CTRL_DPD_BYPASS)
    run.append(cfr_off)

    # full-scale magnitudes, predistorter on again with CFR off
    run.switch_in_traffic(large[:GAP], 0)
    run.append(large[GAP:])

    # MUTE landing between two valid samples, whose predistorter taps still hold data
    run.set_ctrl(RUN_CTRL)
    run.append(quiet_before)
    run.mute_in_traffic(window, CTRL_MUTE | CTRL_CFR_EN)
    run.append(muted_after)
    run.append([None] * DRAIN)
    run.drop_check()


def fullscale_tables(generators):
    scale = [0] * 256
    for index in range(256):
        scale[index] = (4096 + 64 * index) & 0xFFFF
    scale[255] = 0x7FFF | (0x7FFF << 16)
    scale[254] = 0x8000 | (0x8000 << 16)
    scale[250] = 0x8000
    scale[249] = 0x7FFF
    scale[40] = 16384
    scale[41] = 1000 | ((-77 & 0xFFFF) << 16)
    scale[42] = 1000 | (77 << 16)
    pattern = [(2047, -2048), (-2048, 2047), (1024, -1024), (-1024, 1024), (1, -1), (-1, 1), (0, 0),
               (2047, 2047), (-2048, -2048), (1024, 0), (0, 1024)]
    pulse = []
    for generator in range(generators):
        words = []
        for word in range(256):
            hi, hq = pattern[(word + 3 * generator) % len(pattern)]
            words.append(pulse_word(hi, hq))
        pulse.append(words)
    gains = [[0] * 256 for _ in range(3)]
    rng = random.Random(7)
    for index in range(256):
        gains[0][index] = gain_word(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        gains[1][index] = gain_word(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        gains[2][index] = gain_word(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
    for index in range(4):
        gains[0][index] = gain_word(8192, 0)
        gains[1][index] = gain_word(8192, 8192)
        gains[2][index] = gain_word(-8192, 0)
    gains[0][255] = gain_word(32767, -32768)
    gains[1][255] = gain_word(-32768, 32767)
    gains[2][255] = gain_word(32767, 32767)
    return scale, pulse, [unique_words(t) for t in gains]


FULLSCALE_THRESHOLD = 1 << 18


OUTPUT_EDGE_TARGETS = [32752, 32755, 32759, 32760, 32767, 32768, 32769,
                       -32752, -32759, -32760, -32761, -32767, -32768, -32769]


LARGE_GAIN_TARGETS = [32759, 32760, 32767, 32768, 32775, 32776,
                      -32760, -32761, -32768, -32769, -32776, -32777]


def output_edge_sample(rng, gain, target, part, min_gain=1024, low=0.5):
    """A sample whose tap-0 product alone rounds to target in I (part 0) or Q (part 1)."""
    for _ in range(20000):
        angle = rng.uniform(-math.pi, math.pi)
        radius = rng.uniform(low, 0.99) * 32768
        y = [int(radius * math.cos(angle)), int(radius * math.sin(angle))]
        word = gain[model.gain_index(*y)]
        gi, gq = signed(word, 16), signed(word >> 16, 16)
        if abs(gi) < min_gain:
            continue
        # I = gi yi - gq yq and Q = gi yq + gq yi, solved for y[part]
        other = y[1 - part]
        cross = gq * other if part == 0 else -gq * other
        guess = int(round((target * 16384 + cross) / gi))
        for value in range(guess - 2, guess + 3):
            if not -32768 <= value <= 32767:
                continue
            y[part] = value
            if gain[model.gain_index(*y)] != word:
                continue
            if model.rna(model.complex_product(word, *y)[part], 14) == target:
                return tuple(y)
    raise ValueError(f"no sample for output {target}")


def fullscale_pieces(rng, gains):
    pieces = []

    # isolated full-scale peaks on the saturating scale entries
    g = background(rng, 400, rms=0.05, limit=0.2)
    corners = [(-32768, -32768), (32767, 32767), (-32768, -32000), (32767, -32768), (-32768, 32767),
               (32767, 32400), (-32000, -32768), (-32768, -32600), (-31900, -32768)]
    n = 20
    for peak in corners:
        g[n] = peak
        g[n - 1] = scaled(peak, 0.7)
        g[n + 1] = scaled(peak, 0.8)
        n += 24
    # coefficient ties: g = 1/2 on entry 40 with odd samples, slope ties on entries 41 and 42
    for index, frac in ((40, 3), (40, 77), (41, 128), (42, 128), (41, 64), (42, 192)):
        m_peak = (index << 15) | (frac << 7) | 5
        for sign in (1, -1):
            i, q = find_iq(m_peak, 0.3 if sign > 0 else 3.5)
            if i % 2 == 0:
                i, q = find_iq(m_peak + 1, 0.3 if sign > 0 else 3.5)
            place(g, n, [scaled((i, q), 0.5), (i, q), scaled((i, q), 0.45)],
                  threshold=FULLSCALE_THRESHOLD)
            n += 24
    pieces.append((RUN_CTRL | CTRL_DPD_BYPASS, g[:n + 10]))

    # overlapping pulses on full-scale samples, canceller saturation
    g = []
    for k in range(300):
        if k % 9 == 4:
            g.append((-32768 if k % 2 else 32767, 32767 if k % 4 < 2 else -32768))
        else:
            g.append((32767 if k % 3 else -32768, -32768 if k % 5 else 32767))
    pieces.append((RUN_CTRL | CTRL_DPD_BYPASS, g))

    # predistorter saturation and output ties
    g = [(rng.choice((-32768, 32767)) - rng.randrange(2000), rng.choice((-32768, 32767)) - rng.randrange(2000))
         for _ in range(64)]
    g += [(rng.randrange(-9, 10), rng.randrange(-9, 10)) for _ in range(100)]
    g += [(-32768, -32768), (32767, 32767), (32767, -32768), (-32768, 32767)] * 4

    # outputs either side of full scale, each sample followed by two zeros
    g += [(0, 0), (0, 0)]
    for part in (0, 1):
        for target in OUTPUT_EDGE_TARGETS:
            g += [output_edge_sample(rng, gains[0], target, part), (0, 0), (0, 0)]

    # the same with gains above 1 on samples near full scale, and rounded
    # values either side of bit 3 at both ends of the range
    for part in (0, 1):
        for target in LARGE_GAIN_TARGETS:
            g += [output_edge_sample(rng, gains[0], target, part, min_gain=20000, low=0.6), (0, 0), (0, 0)]
    pieces.append((0, g))
    pieces.append((CTRL_CFR_EN, g[:150]))
    return pieces


def build_fullscale(run, context, plan):
    scale, pulse, gains = fullscale_tables(context.num_pulse_gen)
    pieces = fullscale_pieces(run.rng, gains)
    run.hold()
    run.write(ADDR_THRESHOLD, FULLSCALE_THRESHOLD)
    if plan is None:
        run.tables.scale = scale
        run.tables.pulse = pulse
        run.tables.gain = gains
    else:
        load_used(run, scale, pulse, gains, plan)
    run.release()
    for setting, samples in pieces:
        run.set_ctrl(setting)
        run.append(samples)
    run.append([None] * DRAIN)
    run.drop_check()


def constant_magnitude(rng, count, level):
    samples = []
    for k in range(count):
        angle = 0.37 * k + rng.uniform(-0.01, 0.01)
        samples.append(find_iq(int(level * level * (1 << 22)), angle))
    return samples


def generator_groups(rng, generators):
    """A lone peak, then two, up to one per generator, each group inside 64
    samples, so that generator k takes the last peak of group k while the
    lower ones are busy."""
    m_high = int(0.8 * 0.8 * (1 << 22))
    groups = []
    for count in range(1, generators + 1):
        g = background(rng, 150, rms=0.06, limit=0.3)
        for k in range(count):
            place(g, 20 + 12 * k, peak_triple(m_high - 20000 * k, 90000, 90000, rng.uniform(-3, 3)))
        groups.append(g)
    return groups


def build_tables(run, context, plan):
    rng = run.rng
    generators = context.num_pulse_gen
    level = 0.4
    hold_index = model.gain_index(*find_iq(int(level * level * (1 << 22)), 0.0))
    varied = background(rng, 240, rms=0.2, limit=0.9)
    tail = constant_magnitude(rng, 100, level)
    after = constant_magnitude(rng, 60, level)
    muted = background(rng, 160)

    run.hold()

    # reset values
    for address in (ADDR_CTRL, ADDR_STATUS, ADDR_THRESHOLD, ADDR_DROP_COUNT, ADDR_BRIDGE_STATUS):
        run.read(address)

    # back to back with cfg_req held, bridge status and core in either order
    # CORE_RESET_SEEN is still set, so a status answer given twice is seen
    pairs = [(ADDR_ID, None), (ADDR_BRIDGE_STATUS, None), (ADDR_THRESHOLD, 0x00C35A), (ADDR_THRESHOLD, None),
             (ADDR_BRIDGE_STATUS, None), (ADDR_CTRL, CTRL_MUTE), (ADDR_CTRL, None), (ADDR_BRIDGE_STATUS, 0),
             (ADDR_ID, None), (ADDR_GAIN[0] + 0x77, 0x5A3CC3A5), (ADDR_GAIN[0] + 0x77, None),
             (ADDR_BRIDGE_STATUS, None), (ADDR_CTRL, CTRL_RESET), (ADDR_BRIDGE_STATUS, None), (ADDR_CTRL, None)]
    for address, data in pairs:
        if data is None:
            run.read(address, flags=F_CHAINED)
        else:
            run.write(address, data, flags=F_CHAINED)
    run.write(ADDR_BRIDGE_STATUS, 0xFFFFFFFF)
    run.read(ADDR_BRIDGE_STATUS)

    # unlisted addresses and read-only registers
    for address in (0x0005, 0x00FF, 0x0500, 0x0FFF, ADDR_PULSE + 0x100 * generators, 0x2000, 0x3FFE):
        run.write(address, rng.getrandbits(32))
        run.read(address)
    run.write(ADDR_ID, 0)
    run.read(ADDR_ID)
    run.write(ADDR_THRESHOLD, 0xFFFFFFFF)
    run.read(ADDR_THRESHOLD)
    run.write(ADDR_DROP_COUNT, 0x1234)
    run.read(ADDR_DROP_COUNT)

    # every table window, with walking index bits
    windows = [ADDR_SCALE] + list(ADDR_GAIN) + [ADDR_PULSE + 0x100 * k for k in range(generators)]
    indices = [0, 1, 2, 4, 8, 16, 32, 64, 128, 255]
    written = [(ADDR_GAIN[1], 5), (ADDR_GAIN[2], 7)]
    for window, index in written:
        run.write(window + index, rng.getrandbits(32))
    for window in windows:
        for index in indices + [rng.randrange(256)]:
            if (window, index) in written:
                continue
            run.write(window + index, rng.getrandbits(32))
            written.append((window, index))
    run.write(ADDR_THRESHOLD, 0x00A5C3)
    for window, index in written:
        run.read(window + index)
    run.read(ADDR_THRESHOLD)

    # CTRL field widths and the locked table set
    locked_address = ADDR_GAIN[1] + 5
    run.write(ADDR_CTRL, 0xFFFFFFF8)
    run.read(ADDR_CTRL)
    run.write(locked_address, 0x13572468)
    run.read(ADDR_STATUS)
    run.read(ADDR_GAIN[0] + 1)
    run.read(ADDR_THRESHOLD)
    run.write(ADDR_STATUS, 0)
    run.read(ADDR_STATUS)
    run.write(ADDR_STATUS, 0xFFFFFFFF)
    run.read(ADDR_STATUS)
    run.write(ADDR_CTRL, 0xFFFFFFFF)
    run.read(ADDR_CTRL)
    run.write(ADDR_CTRL, CTRL_RESET)
    run.read(locked_address)

    # gains for the traffic below
    plan_gain = None
    if plan is not None:
        _, _, plan_gain = used_entries(plan)
    for tap in range(3):
        entries = range(256) if plan_gain is None else plan_gain[tap]
        for index in entries:
            run.write(ADDR_GAIN[tap] + index, context.gain[tap][index])
    run.release()

    # locked accesses in mid-traffic
    run.set_ctrl(0)
    start = run.append(varied)
    run.wait_sample(start + 10)
    run.write(ADDR_GAIN[2] + 7, 0x0BADF00D)
    run.read(ADDR_GAIN[0] + hold_index)
    run.read(ADDR_STATUS)
    run.write(ADDR_STATUS, 1)
    run.read(ADDR_STATUS)
    last = run.append(tail) + len(tail) - 1

    # DR-8: a table write in the cycle after mute is set waits for the drain
    new_word = gain_word(-12000, 9000)
    run.set_ctrl(CTRL_MUTE)
    run.write(ADDR_GAIN[0] + hold_index, new_word)
    run.op(OP_ACK_AFTER, aux=last)
    run.append(muted)
    run.hold()
    run.read(ADDR_GAIN[0] + hold_index)
    run.read(ADDR_GAIN[2] + 7)
    run.read(ADDR_STATUS)
    run.release()

    # the new word is used
    run.set_ctrl(0)
    run.append(after)

    # DR-20: each generator's pulse table loaded at 0x1000 + 0x100 k, and
    # one peak taken by each generator in turn
    groups = generator_groups(rng, generators)
    run.set_ctrl(CTRL_MUTE)
    run.hold()
    run.write(ADDR_THRESHOLD, THRESHOLD)
    if plan is None:
        run.tables.scale = list(context.scale)
        run.tables.pulse = [list(t) for t in context.pulse]
    else:
        scale, pulse, _ = used_entries(plan, since=run.segments[-1][0])
        run.load(ADDR_SCALE, context.scale, scale)
        for generator, phase in sorted(pulse):
            run.load(0x1000 + 0x100 * generator, context.pulse[generator], range(64 * phase, 64 * phase + 64))
    run.release()
    run.set_ctrl(RUN_CTRL | CTRL_DPD_BYPASS)
    first = run.index()
    for g in groups:
        run.append(g)
    taken = [job["generator"] for job in segment_jobs(run) if job["n"] >= first]
    wanted = [k for count in range(1, generators + 1) for k in range(count)]
    if taken != wanted:
        raise AssertionError(f"{run.name}: generators {taken} took the pulse peaks, not {wanted}")
    run.append([None] * DRAIN)
    run.drop_check()


def reset_traffic(rng, count, peaks=True, spacing=22):
    if peaks:
        return sparse_traffic(rng, count, spacing, start_gap=10, end_gap=4)[0]
    return background(rng, count)


def mid_pulse_traffic(rng, count):
    """Traffic whose last peak has its tap 32 at the canceller in the cycle
    after the last sample."""
    samples = sparse_traffic(rng, count, 22, start_gap=10, end_gap=70)[0]
    m_peak = int(0.7 * 0.7 * (1 << 22))
    place(samples, count - 58, peak_triple(m_peak, 90000, 90000, rng.uniform(-3, 3)))
    return samples


def mid_pulse_all(rng, count, generators):
    """Traffic that ends with every generator in mid-pulse, one peak each,
    ten samples apart, after a gap long enough to leave them all free."""
    samples = sparse_traffic(rng, count, 22, start_gap=10, end_gap=160)[0]
    m_peak = int(0.72 * 0.72 * (1 << 22))
    for k in range(generators):
        place(samples, count - 75 + 10 * k, peak_triple(m_peak - 15000 * k, 90000, 90000, rng.uniform(-3, 3)))
    return samples


def traffic_to_mid_pulse(run, rng, generators):
    """Traffic after which a clk_core reset whose pin falls at the next
    sample acts while every generator is in mid-pulse."""
    run.append(mid_pulse_all(rng, 300, generators))
    run.op(OP_WAIT_CORE_RELEASE, aux=run.core_releases + 1)
    acting = run.index() + RESET_ENTRY
    busy = sorted(job["generator"] for job in segment_jobs(run)
                  if job["base"] + 26 < acting < job["base"] + 26 + 63)
    if busy != list(range(generators)):
        raise AssertionError(f"{run.name}: generators {busy} in mid-pulse at the reset, not all")


def restart(run, rng, count=300, first_quiet=0, ctrl=RUN_CTRL):
    """Check the registers after a reset, set THRESHOLD and CTRL, then traffic."""
    run.hold()
    for address in (ADDR_CTRL, ADDR_THRESHOLD, ADDR_DROP_COUNT, ADDR_STATUS, ADDR_BRIDGE_STATUS):
        run.read(address)
    run.write(ADDR_BRIDGE_STATUS, model.BRIDGE_CORE_RESET_SEEN)
    run.read(ADDR_BRIDGE_STATUS)
    run.write(ADDR_THRESHOLD, THRESHOLD)
    run.read(ADDR_THRESHOLD)
    run.release()
    run.set_ctrl(ctrl)
    if first_quiet:
        run.append(reset_traffic(rng, first_quiet, peaks=False))
    if count:
        run.append(reset_traffic(rng, count))


def build_reset_core(run, context, plan):
    rng = run.rng
    run.hold()
    initial_load(run, context, plan)

    # DR-19: reads answered one to three cycles before rst_core_n falls
    gain_words = [a for a in sorted(run.loaded) if ADDR_GAIN[0] <= a < ADDR_GAIN[2] + 256]
    table_address = gain_words[0] if gain_words else ADDR_GAIN[0]
    # A register is answered two cycles before a table word, so each cycle
    # count meets both outcomes.
    reads = [(ADDR_THRESHOLD, 1, WANT_ACKNOWLEDGED), (ADDR_THRESHOLD, 1, WANT_READ_AGAIN),
             (ADDR_CTRL, 1, WANT_READ_AGAIN), (table_address, 1, 0),
             (ADDR_THRESHOLD, 2, 0), (ADDR_CTRL, 2, 0), (table_address, 2, 0),
             (ADDR_THRESHOLD, 3, 0), (table_address, 3, WANT_ACKNOWLEDGED), (table_address, 3, WANT_READ_AGAIN)]
    for k, (address, cycles, want) in enumerate(reads):
        if address == ADDR_THRESHOLD:
            run.write(ADDR_THRESHOLD, 0x5A0000 + 0x1111 * k)
        if address == ADDR_CTRL:
            run.write(ADDR_CTRL, CTRL_MUTE | CTRL_CFR_EN)
        run.read_across_core_reset(address, cycles, want)
    run.read(ADDR_THRESHOLD)
    run.write(ADDR_THRESHOLD, THRESHOLD)
    run.write(ADDR_BRIDGE_STATUS, 0xFFFFFFFF)
    run.read(ADDR_BRIDGE_STATUS)
    run.release()
    run.set_ctrl(RUN_CTRL)
    run.append(mid_pulse_traffic(rng, 300))

    # in mid-pulse with a table-set write in flight, performed after the reset
    run.wait_sample(run.index() - 1)
    run.write(ADDR_THRESHOLD, 0x0ABCDE, flags=F_HELD, apply=False)
    run.core_reset(24, reset_traffic(rng, 124, peaks=False),
                   apply_after=lambda: run.regs.write(ADDR_THRESHOLD, 0x0ABCDE))

    # DR-6: traffic without peaks first
    restart(run, rng, 0, first_quiet=150)
    run.append(mid_pulse_traffic(rng, 250))

    # in mid-pulse, status answered in reset, another access held
    # the bridge sees the reset through its clk_cfg synchronizer
    run.wait_sample(run.index() + 16)
    run.read(ADDR_BRIDGE_STATUS, flags=F_IN_RESET,
             expect=model.BRIDGE_CORE_IN_RESET | model.BRIDGE_CORE_RESET_SEEN)
    run.read(ADDR_CTRL, flags=F_HELD, expect=CTRL_RESET)
    run.core_reset(64, reset_traffic(rng, 164, peaks=False))
    restart(run, rng, 250)

    # access in the first cycle after the reset ends
    run.op(OP_WAIT_CORE_RELEASE, aux=run.core_releases + 1)
    run.write(ADDR_THRESHOLD, 0x0FEDCB, apply=False)
    run.core_reset(24, reset_traffic(rng, 124, peaks=False),
                   apply_after=lambda: run.regs.write(ADDR_THRESHOLD, 0x0FEDCB))
    run.read(ADDR_THRESHOLD)
    run.read(ADDR_CTRL)
    restart(run, rng, 250)

    # DR-6 on every generator: each one in mid-pulse when the reset acts,
    # two samples after the pin falls, then traffic without peaks
    traffic_to_mid_pulse(run, rng, context.num_pulse_gen)
    run.core_reset(24, reset_traffic(rng, 124, peaks=False))
    restart(run, rng, 0, first_quiet=200)

    # the shortest clk_core reset, one sample long, in mid-traffic and
    # mid-pulse, so that the pipeline is cleared by the reset's own edges only
    traffic_to_mid_pulse(run, rng, context.num_pulse_gen)
    run.core_reset(1, reset_traffic(rng, 100, peaks=False))
    restart(run, rng, 150, first_quiet=120)
    run.append([None] * DRAIN)
    run.drop_check()

    # a clk_core reset shorter than a clk_cfg cycle is still recorded
    run.hold()
    run.write(ADDR_BRIDGE_STATUS, model.BRIDGE_CORE_RESET_SEEN)
    run.read(ADDR_BRIDGE_STATUS)
    run.core_pulse(1500, 8)
    for address in (ADDR_BRIDGE_STATUS, ADDR_CTRL, ADDR_THRESHOLD, ADDR_DROP_COUNT):
        run.read(address)
    run.release()


def build_reset_cfg(run, context, plan):
    rng = run.rng
    cut_words = [(ADDR_GAIN[1] + 0x5A, 0x1111AAAA, ADDR_GAIN[2] + 0xA5, 0x2222BBBB, 6),
                 (ADDR_GAIN[0] + 0x33, 0x3333CCCC, ADDR_GAIN[1] + 0xCC, 0x4444DDDD, 1)]
    # DR-18: a held access whose edge D comes 4.5 ns and 18 ns after the fall
    held_cases = [(HELD_PERFORMED, 4500, ADDR_GAIN[2] + 0x3C, 0x51E7A20C, 0x0F1E2D3C),
                  (HELD_ABANDONED, 18000, ADDR_GAIN[0] + 0xC3, 0x62F8B31D, 0x4B5A6978)]
    run.hold()
    initial_load(run, context, plan)
    for cut, cut_word, taken, taken_word, _ in cut_words:
        run.write(cut, cut_word)
        run.write(taken, taken_word)
    for _, _, word_address, old_word, _ in held_cases:
        run.write(word_address, old_word)
    run.write(ADDR_BRIDGE_STATUS, 0xFFFFFFFF)
    run.read(ADDR_BRIDGE_STATUS)
    run.release()
    run.set_ctrl(RUN_CTRL | CTRL_DPD_BYPASS)
    run.append(reset_traffic(rng, 200))

    # write in flight, early in the handshake
    k = run.index()
    run.wait_sample(k - 6)
    run.write(ADDR_CTRL, RUN_CTRL | CTRL_DPD_BYPASS, flags=F_ABORT)
    run.cfg_reset(20, reset_traffic(rng, 300))
    run.op(OP_WAIT_CFG_RELEASE, aux=run.cfg_releases)
    run.read(ADDR_ID)
    run.read(ADDR_BRIDGE_STATUS)
    run.write(ADDR_BRIDGE_STATUS, 0xFFFFFFFF)
    run.read(ADDR_BRIDGE_STATUS)
    run.read(ADDR_CTRL)

    # read in flight, late in the handshake
    k = run.index()
    run.wait_sample(k - 16)
    run.read(ADDR_CTRL, flags=F_ABORT_OK)
    run.cfg_reset(12, reset_traffic(rng, 300))
    run.op(OP_WAIT_CFG_RELEASE, aux=run.cfg_releases)
    run.read(ADDR_CTRL)
    run.read(ADDR_STATUS)
    run.read(ADDR_BRIDGE_STATUS)

    # table access held by the drain after MUTE, cut by the reset
    muted = CTRL_MUTE | CTRL_CFR_EN | CTRL_DPD_BYPASS
    run.set_ctrl(muted)
    run.write(ADDR_THRESHOLD, THRESHOLD, flags=F_ABORT)
    run.append(reset_traffic(rng, 7, peaks=False))
    run.cfg_reset(12, reset_traffic(rng, 120, peaks=False))
    run.op(OP_WAIT_CFG_RELEASE, aux=run.cfg_releases)
    run.read(ADDR_THRESHOLD)
    run.read(ADDR_CTRL)
    run.set_ctrl(RUN_CTRL | CTRL_DPD_BYPASS)
    run.append(reset_traffic(rng, 200))

    # a table write issued while unmuted samples still drain, cut by a clk_cfg
    # reset of three cycles, with a write to another table word in the first
    # cycle after it; first held in the core, then before the core has seen it
    for cut, cut_word, taken, taken_word, delay in cut_words:
        run.mute_in_traffic(reset_traffic(rng, 40, peaks=False), muted)
        run.append(reset_traffic(rng, 60, peaks=False))
        run.cfg_reset_pulse(delay, 3)
        run.write(cut, ~cut_word, flags=F_ABORT, apply=False)
        run.op(OP_WAIT_CFG_RELEASE, aux=run.cfg_releases)
        run.write(taken, ~taken_word)
        run.read(taken)
        run.read(cut)
        run.read(ADDR_BRIDGE_STATUS)
        run.hold()
        run.release()
        run.set_ctrl(RUN_CTRL | CTRL_DPD_BYPASS)
        run.append(reset_traffic(rng, 100))

    # a table write held by the drain after MUTE, with rst_cfg_n falling so
    # that the core still sees the request at the drain's end, and so that
    # it sees the request low well before it
    for outcome, lead_ps, word_address, old_word, new_word in held_cases:
        run.mute_in_traffic(ring_traffic(rng, 40, 0.2, 0.45), muted)
        run.cfg_reset_at_drain(outcome, lead_ps, 3)
        run.write(word_address, new_word, flags=F_ABORT, apply=outcome == HELD_PERFORMED)
        run.append(ring_traffic(rng, 120, 0.2, 0.45))
        run.op(OP_WAIT_CFG_RELEASE, aux=run.cfg_releases)
        run.read(word_address)
        run.read(ADDR_BRIDGE_STATUS)
        run.write(word_address, old_word)
        run.read(word_address)
        run.hold()
        run.release()
        run.set_ctrl(RUN_CTRL | CTRL_DPD_BYPASS)
        run.append(reset_traffic(rng, 100))
    run.append([None] * DRAIN)
    run.drop_check()


def build_reset_both(run, context, plan):
    rng = run.rng
    run.hold()
    initial_load(run, context, plan)
    run.write(ADDR_BRIDGE_STATUS, 0xFFFFFFFF)
    run.release()
    run.set_ctrl(RUN_CTRL | CTRL_DPD_BYPASS)
    run.append(reset_traffic(rng, 300))

    # released together, a write in flight
    run.wait_sample(run.index() - 1)
    run.write(ADDR_CTRL, CTRL_RESET, flags=F_ABORT, apply=False)
    run.core_reset(24, reset_traffic(rng, 124, peaks=False), cfg=True)
    run.op(OP_WAIT_CFG_RELEASE, aux=run.cfg_releases)
    run.read(ADDR_CTRL)
    run.read(ADDR_THRESHOLD)
    restart(run, rng, 300, ctrl=RUN_CTRL | CTRL_DPD_BYPASS)

    # clk_cfg released 30 samples after clk_core
    run.wait_sample(run.index() - 1)
    run.read(ADDR_DROP_COUNT, flags=F_ABORT)
    run.core_reset(24, reset_traffic(rng, 124, peaks=False), cfg=True, cfg_release_delay=30)
    run.op(OP_WAIT_CFG_RELEASE, aux=run.cfg_releases)
    run.read(ADDR_CTRL)
    restart(run, rng, 300, ctrl=RUN_CTRL | CTRL_DPD_BYPASS)
    run.append([None] * DRAIN)
    run.drop_check()


def build_test_mode(run, context, plan):
    """Functional traffic with test_mode set, where each reset pin drives its
    domain without the synchronizer."""
    rng = run.rng
    run.meta_flags |= META_TEST_MODE
    ctrl = RUN_CTRL | CTRL_DPD_BYPASS
    run.hold()
    initial_load(run, context, plan)
    run.write(ADDR_BRIDGE_STATUS, 0xFFFFFFFF)
    run.read(ADDR_BRIDGE_STATUS)
    run.release()
    run.set_ctrl(ctrl)
    run.append(mid_pulse_traffic(rng, 200))

    run.wait_sample(run.index() - 1)
    run.write(ADDR_THRESHOLD, 0x0ABCDE, flags=F_HELD, apply=False)
    run.core_reset(24, reset_traffic(rng, 124, peaks=False),
                   apply_after=lambda: run.regs.write(ADDR_THRESHOLD, 0x0ABCDE))
    restart(run, rng, 200, ctrl=ctrl)

    # the bridge sees the reset through its clk_cfg synchronizer
    run.wait_sample(run.index() + 16)
    run.read(ADDR_BRIDGE_STATUS, flags=F_IN_RESET,
             expect=model.BRIDGE_CORE_IN_RESET | model.BRIDGE_CORE_RESET_SEEN)
    run.core_reset(48, reset_traffic(rng, 148, peaks=False))
    restart(run, rng, 200, ctrl=ctrl)

    run.wait_sample(run.index() - 6)
    run.write(ADDR_CTRL, ctrl, flags=F_ABORT)
    run.cfg_reset(12, reset_traffic(rng, 200))
    run.op(OP_WAIT_CFG_RELEASE, aux=run.cfg_releases)
    run.read(ADDR_ID)
    run.read(ADDR_BRIDGE_STATUS)

    # shortest test-mode reset, generators in mid-pulse
    # DPD bypass is off, so products left from before the reset would reach
    # the first outputs after it. The bridge samples rst_core_n only at
    # clk_cfg edges here, and a pulse of three clk_core edges can fall
    # between two, so CORE_RESET_SEEN is not checked after it.
    run.set_ctrl(RUN_CTRL)
    traffic_to_mid_pulse(run, rng, context.num_pulse_gen)
    run.core_reset(TEST_MODE_MIN_RESET, reset_traffic(rng, 100, peaks=False))
    run.hold()
    for address in (ADDR_CTRL, ADDR_THRESHOLD, ADDR_DROP_COUNT, ADDR_STATUS):
        run.read(address)
    run.read(ADDR_BRIDGE_STATUS, mask=model.BRIDGE_CORE_IN_RESET)
    run.write(ADDR_BRIDGE_STATUS, model.BRIDGE_CORE_RESET_SEEN)
    run.read(ADDR_BRIDGE_STATUS)
    run.write(ADDR_THRESHOLD, THRESHOLD)
    run.release()
    run.set_ctrl(RUN_CTRL)
    run.append(reset_traffic(rng, 120, peaks=False))
    run.append(reset_traffic(rng, 150))
    run.append([None] * DRAIN)
    run.drop_check()


def broken_up(rng, samples):
    """Valid traffic with scattered single invalid cycles, then the rest in
    short bursts between short gaps."""
    half = len(samples) // 2
    out = [None if rng.random() < 0.03 else sample for sample in samples[:half]]
    n = half
    while n < len(samples):
        burst = rng.choice((1, 2, 3, 4, 6, 9, 15))
        out += samples[n:n + burst]
        out += [None] * rng.choice((1, 1, 2, 3, 5))
        n += burst
    return out


def build_idle(run, context, plan):
    """Traffic, a long stretch with tvalid low in which the tables are
    rewritten and CTRL changes, then traffic with gaps."""
    rng = run.rng
    generators = context.num_pulse_gen
    before, _ = capacity_traffic(rng, 600, generators)
    after = broken_up(rng, capacity_traffic(rng, 900, generators)[0])
    idle_threshold = int(0.55 * 0.55 * (1 << 22))
    idle_scale = scale_table(idle_threshold)
    idle_gain = gain_tables(compressed=True)
    idle_pulse = [context.pulse[generators - 1 - k] for k in range(generators)]

    run.hold()
    initial_load(run, context, plan)
    run.release()
    run.set_ctrl(RUN_CTRL)
    run.append(before)

    # tvalid low from here, muted while the tables are rewritten
    run.append([None] * (LATENCY + 8))
    run.set_ctrl(CTRL_MUTE | CTRL_CFR_EN)
    run.append([None] * 120)
    run.hold()
    run.write(ADDR_THRESHOLD, idle_threshold)
    if plan is None:
        run.tables.scale = list(idle_scale)
        run.tables.gain = [list(t) for t in idle_gain]
        run.tables.pulse = [list(t) for t in idle_pulse]
    else:
        scale, pulse, gain = used_entries(plan, since=run.segments[-1][0])
        run.load(ADDR_SCALE, idle_scale, scale)
        for generator, phase in sorted(pulse):
            run.load(ADDR_PULSE + 0x100 * generator, idle_pulse[generator], range(64 * phase, 64 * phase + 64))
        for tap in range(3):
            run.load(ADDR_GAIN[tap], idle_gain[tap], gain[tap])
    run.release()
    run.append([None] * 100)
    run.set_ctrl(CTRL_MUTE | CTRL_DPD_BYPASS)
    run.append([None] * 100)
    run.set_ctrl(RUN_CTRL)
    run.append([None] * 20)

    run.append(after)
    run.append([None] * DRAIN)
    run.drop_check()


# ---------------------------------------------------------------------------
# Coverage of rounding and saturation points
# ---------------------------------------------------------------------------


def rounding_events(run):
    events = set()

    def note(name, value, shift):
        half = 1 << (shift - 1)
        if value % (1 << shift) == half:
            events.add(f"{name} tie +" if value > 0 else f"{name} tie -")

    for start, end, tables, _ in run.final[1]:
        result = run.simulate_segment(start, end, tables, trace=True)
        for job in result.jobs:
            note("g", job["dk"] * job["frac"], 8)
            raw = job["gk"] + model.rna(job["dk"] * job["frac"], 8)
            if raw != model.sat16(raw):
                events.add("g sat +" if raw > 0 else "g sat -")
            for part, x in (("ci", result.xi[job["n"]]), ("cq", result.xq[job["n"]])):
                note("c", job["g"] * x, 15)
                raw = model.rna(job["g"] * x, 15)
                if raw != model.sat16(raw):
                    events.add("c sat +" if raw > 0 else "c sat -")
        for s in range(end - start):
            if not result.valid[s] or result.mute[s]:
                continue
            raw_i = result.xi[s] - result.sum_i[s]
            if raw_i != model.sat16(raw_i):
                events.add("y sat +" if raw_i > 0 else "y sat -")
            acc_i, _ = result.acc[s]
            note("out", acc_i, 14)
            raw = model.rna(acc_i, 14)
            if raw != model.sat16(raw):
                events.add("out sat +" if raw > 0 else "out sat -")
            elif abs(raw) >= 32752:
                events.add("out edge +" if raw > 0 else "out edge -")
        for job in result.jobs:
            words = tables.pulse[job["generator"]]
            for tap in range(64):
                s = job["base"] - 32 + tap
                if not 0 <= s < end - start or not result.valid[s] or result.mute[s]:
                    continue
                word = words[64 * job["phase"] + tap]
                hi, hq = signed(word, 12), signed(word >> 16, 12)
                raw = job["ci"] * hi - job["cq"] * hq
                note("p", raw, 11)
                if model.rna(raw, 11) != model.sat16(model.rna(raw, 11)):
                    events.add("p sat +" if raw > 0 else "p sat -")
    return events


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

RUNS = [
    ("workload", build_workload, "Sustained traffic at full peak capacity, throughput and latency."),
    ("overload", build_overload, "More peaks than generators in a window, DROP_COUNT."),
    ("tables", build_tables, "Register map, table read-back, locked table set, drain before a table write."),
    ("reset_core", build_reset_core, "clk_core reset alone in mid-traffic, mid-pulse and mid-transfer."),
    ("reset_cfg", build_reset_cfg, "clk_cfg reset alone in mid-transfer while traffic runs."),
    ("reset_both", build_reset_both, "Both resets together, tables kept."),
    ("control", build_control, "MUTE, CFR_EN and DPD_BYPASS changed in mid-traffic."),
    ("fullscale", build_fullscale, "Full-scale samples, saturation and rounding ties."),
    ("windows", build_windows, "Selector windows, ties, offsets at window edges, dispatch spacing."),
    ("gain_index", build_gain_index, "Predistorter index either side of magnitude boundaries."),
    ("test_mode", build_test_mode, "Traffic and resets with test_mode set, synchronizers bypassed."),
    ("idle", build_idle, "Traffic, a long idle stretch with tables rewritten, traffic with gaps."),
]


def build(name, num_pulse_gen):
    context = Context(num_pulse_gen)
    for number, (run_name, builder, summary) in enumerate(RUNS):
        if run_name == name:
            return two_pass(builder, run_name, context, 1000 + number, summary)
    raise KeyError(name)


def report(run):
    peaks = run.peaks()
    drops = sum(1 for p in peaks if p["generator"] is None)
    phases = sorted({p["phase"] for p in peaks})
    transfers = sum(1 for o in run.ops if o[0] in (OP_WRITE, OP_READ))
    return (f"{run.name:11s} samples {len(run.entries):5d}  transfers {transfers:4d}  "
            f"peaks {len(peaks):4d}  dropped {drops:3d}  phases {phases}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--num-pulse-gen", type=int, default=3)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--explain", nargs=2, metavar=("RUN", "SAMPLE"),
                        help="print the model's intermediate values for one stimulus index")
    args = parser.parse_args()

    if args.explain:
        run = build(args.explain[0], args.num_pulse_gen)
        index = int(args.explain[1])
        for start, end, tables, _ in run.final[1]:
            if start <= index < end:
                samples = [run.model_sample(n) for n in range(start, end)]
                print(f"run {run.name}, segment from stimulus {start}, sample {index - start} in it")
                print(model.explain(samples, tables, index - start))
        return

    os.makedirs(args.out, exist_ok=True)
    for run_name, _, _ in RUNS:
        if args.only and run_name not in args.only:
            continue
        run = build(run_name, args.num_pulse_gen)
        run.write_files(args.out)
        print(report(run))
        if run_name == "fullscale":
            print("  rounding and saturation points:", ", ".join(sorted(rounding_events(run))))


if __name__ == "__main__":
    main()
