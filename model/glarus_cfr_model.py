# ---------------------------------------------------------------------------
# glarus_cfr_model.py    Bit-exact reference model of Glarus-CFR
# ---------------------------------------------------------------------------

import math

LATENCY = 74
DRAIN_CYCLES = 75
PULSE_TAPS = 64
PULSE_HALF = 32
WINDOW = 8
DISPATCH_SPACING = 64
MAGNITUDE_FULL = 1 << 23
DROP_COUNT_MAX = 0xFFFF
UNITY_GAIN = 16384


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def rna(value, shift):
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


# ---------------------------------------------------------------------------
# Peak detector and position
# ---------------------------------------------------------------------------

def magnitude_squared(i, q):
    return (i * i + q * q) >> 8


def rounded_offset(m_prev, m_peak, m_next):
    a = m_prev - m_next
    b2 = 2 * m_peak - m_prev - m_next
    if 4 * abs(a) < b2:
        q = 0
    elif 4 * abs(a) < 3 * b2:
        q = 1
    else:
        q = 2
    return a, b2, q


def base_and_phase(n, a, q):
    if q == 0:
        return n, 0
    if a > 0:
        return n, q
    return n + 1, 4 - q


# ---------------------------------------------------------------------------
# Coefficient unit
# ---------------------------------------------------------------------------

def scale_lookup(m):
    if m >= MAGNITUDE_FULL:
        return 255, 255
    return (m >> 15) & 0xFF, (m >> 7) & 0xFF


def coefficient(m, i, q, scale):
    index, frac = scale_lookup(m)
    word = scale[index]
    gk = signed(word, 16)
    dk = signed(word >> 16, 16)
    g = sat16(gk + rna(dk * frac, 8))
    ci = sat16(rna(g * i, 15))
    cq = sat16(rna(g * q, 15))
    return {"index": index, "frac": frac, "gk": gk, "dk": dk, "g": g, "ci": ci, "cq": cq}


# ---------------------------------------------------------------------------
# Pulse generator
# ---------------------------------------------------------------------------

def pulse_tap(ci, cq, word):
    hi = signed(word, 12)
    hq = signed(word >> 16, 12)
    pi = sat16(rna(ci * hi - cq * hq, 11))
    pq = sat16(rna(ci * hq + cq * hi, 11))
    return pi, pq


# ---------------------------------------------------------------------------
# Predistorter
# ---------------------------------------------------------------------------

def gain_index(yi, yq):
    r = (yi * yi + yq * yq) >> 14
    return 255 if r >= 65536 else math.isqrt(r)


def complex_product(gain_word, yi, yq):
    gi = signed(gain_word, 16)
    gq = signed(gain_word >> 16, 16)
    return gi * yi - gq * yq, gi * yq + gq * yi



# ---------------------------------------------------------------------------
# Selector and dispatcher
# ---------------------------------------------------------------------------

class PeakSelector:
    def __init__(self):
        self.held = None
        self.window = None

    def step(self, n, candidate):
        released = None
        if self.held is not None and n == self.window + WINDOW:
            released = self.held
            self.held = None
        if candidate is not None:
            if self.held is None:
                self.window = n
                self.held = candidate
            elif candidate["m"] > self.held["m"]:
                self.held = candidate
        return released


class Dispatcher:
    def __init__(self, num_pulse_gen):
        self.last_base = [None] * num_pulse_gen

    def free(self, generator, base):
        last = self.last_base[generator]
        return last is None or base - last >= DISPATCH_SPACING

    def take(self, base):
        for generator in range(len(self.last_base)):
            if self.free(generator, base):
                self.last_base[generator] = base
                return generator
        return None


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

class Tables:
    def __init__(self, num_pulse_gen):
        self.num_pulse_gen = num_pulse_gen
        self.threshold = 0xFFFFFF
        self.scale = [0] * 256
        self.gain = [[0] * 256 for _ in range(3)]
        self.pulse = [[0] * 256 for _ in range(num_pulse_gen)]

    def copy(self):
        other = Tables(self.num_pulse_gen)
        other.threshold = self.threshold
        other.scale = list(self.scale)
        other.gain = [list(t) for t in self.gain]
        other.pulse = [list(t) for t in self.pulse]
        return other


# ---------------------------------------------------------------------------
# Data path, one reset epoch
# ---------------------------------------------------------------------------

class Result:
    pass


def simulate(samples, tables, trace=False):
    """samples: list of (valid, tdata, mute, cfr_en, dpd_bypass), one per
    clk_core cycle from the first cycle after a clk_core reset. Samples past
    the end are invalid."""
    length = len(samples)
    valid = [1 if s[0] else 0 for s in samples]
    xi = [0] * length
    xq = [0] * length
    for n, s in enumerate(samples):
        if valid[n]:
            xi[n], xq[n] = unpack_sample(s[1])
    mute = [1 if s[2] else 0 for s in samples]
    cfr = [1 if s[3] else 0 for s in samples]
    bypass = [1 if s[4] else 0 for s in samples]
    m = [magnitude_squared(xi[n], xq[n]) for n in range(length)]

    def m_at(n):
        return m[n] if 0 <= n < length else 0

    # candidates
    candidates = {}
    for n in range(length):
        if not (valid[n] and not mute[n] and cfr[n]):
            continue
        if not (m[n] > tables.threshold and m_at(n - 1) < m[n] and m[n] >= m_at(n + 1)):
            continue
        a, b2, q = rounded_offset(m_at(n - 1), m[n], m_at(n + 1))
        base, phase = base_and_phase(n, a, q)
        coef = coefficient(m[n], xi[n], xq[n], tables.scale)
        candidates[n] = {"n": n, "m": m[n], "m_prev": m_at(n - 1), "m_next": m_at(n + 1),
                         "a": a, "b2": b2, "q": q, "base": base, "phase": phase, **coef}

    # selector and dispatch
    selector = PeakSelector()
    dispatcher = Dispatcher(tables.num_pulse_gen)
    peaks = []
    jobs = []
    drops = 0
    for n in range(length + WINDOW + 1):
        released = selector.step(n, candidates.get(n))
        if released is None:
            continue
        peak = dict(released)
        peak["release"] = n
        peak["generator"] = dispatcher.take(peak["base"])
        peaks.append(peak)
        if peak["generator"] is None:
            drops = min(DROP_COUNT_MAX, drops + 1)
        else:
            jobs.append(peak)

    # pulse sums
    sum_i = [0] * length
    sum_q = [0] * length
    covering = [[] for _ in range(length)] if trace else None
    for job in jobs:
        table = tables.pulse[job["generator"]]
        for tap in range(PULSE_TAPS):
            s = job["base"] - PULSE_HALF + tap
            if not 0 <= s < length:
                continue
            pi, pq = pulse_tap(job["ci"], job["cq"], table[64 * job["phase"] + tap])
            sum_i[s] += pi
            sum_q[s] += pq
            if trace:
                covering[s].append((job["n"], job["generator"], tap, pi, pq))

    # canceller
    yi = [0] * length
    yq = [0] * length
    for s in range(length):
        if valid[s] and not mute[s]:
            yi[s] = sat16(xi[s] - sum_i[s])
            yq[s] = sat16(xq[s] - sum_q[s])

    # predistorter
    index = [gain_index(yi[s], yq[s]) for s in range(length)]
    products = []
    for s in range(length):
        taps = []
        for tap in range(3):
            if bypass[s]:
                word = UNITY_GAIN if tap == 0 else 0
            else:
                word = tables.gain[tap][index[s]]
            taps.append(complex_product(word, yi[s], yq[s]))
        products.append(taps)
    out = []
    acc_trace = []
    for n in range(length):
        acc_i = products[n][0][0]
        acc_q = products[n][0][1]
        if n >= 1:
            acc_i += products[n - 1][1][0]
            acc_q += products[n - 1][1][1]
        if n >= 2:
            acc_i += products[n - 2][2][0]
            acc_q += products[n - 2][2][1]
        acc_trace.append((acc_i, acc_q))
        if valid[n] and not mute[n]:
            oi = sat16(rna(acc_i, 14))
            oq = sat16(rna(acc_q, 14))
        else:
            oi = oq = 0
        out.append((valid[n], pack_sample(oi, oq)))

    result = Result()
    result.output = out
    result.drops = drops
    result.peaks = peaks
    result.jobs = jobs
    result.candidates = candidates
    if trace:
        result.m = m
        result.xi, result.xq = xi, xq
        result.sum_i, result.sum_q = sum_i, sum_q
        result.covering = covering
        result.yi, result.yq = yi, yq
        result.index = index
        result.products = products
        result.acc = acc_trace
        result.valid, result.mute, result.cfr, result.bypass = valid, mute, cfr, bypass
    return result


def explain(samples, tables, n):
    """Intermediate values of sample n, as text."""
    r = simulate(samples, tables, trace=True)
    lines = []
    v = r.valid[n] if n < len(r.valid) else 0
    lines.append(f"sample {n}: valid {v} mute {r.mute[n]} cfr {r.cfr[n]} bypass {r.bypass[n]} "
                 f"x ({r.xi[n]}, {r.xq[n]})")
    lines.append(f"  m[n-1..n+1] {r.m[n - 1] if n else 0} {r.m[n]} "
                 f"{r.m[n + 1] if n + 1 < len(r.m) else 0}  T2 {tables.threshold}")
    if n in r.candidates:
        c = r.candidates[n]
        lines.append(f"  candidate a {c['a']} b2 {c['b2']} q {c['q']} base {c['base']} phase {c['phase']}"
                     f" idx {c['index']} frac {c['frac']} gk {c['gk']} dk {c['dk']} g {c['g']}"
                     f" c ({c['ci']}, {c['cq']})")
    for p in r.peaks:
        if p["base"] - PULSE_HALF <= n < p["base"] + PULSE_HALF or p["n"] == n:
            lines.append(f"  peak at {p['n']} base {p['base']} phase {p['phase']} released {p['release']}"
                         f" generator {p['generator']} c ({p['ci']}, {p['cq']})")
    for (peak_n, generator, tap, pi, pq) in r.covering[n]:
        lines.append(f"  pulse of peak {peak_n} generator {generator} tap {tap} p ({pi}, {pq})")
    lines.append(f"  pulse sum ({r.sum_i[n]}, {r.sum_q[n]})  y ({r.yi[n]}, {r.yq[n]})  index {r.index[n]}")
    for k in range(3):
        s = n - k
        if s < 0:
            continue
        if r.bypass[s]:
            word = UNITY_GAIN if k == 0 else 0
        else:
            word = tables.gain[k][r.index[s]]
        lines.append(f"  tap {k}: sample {s} index {r.index[s]} G ({signed(word, 16)}, {signed(word >> 16, 16)})"
                     f" P {r.products[s][k]}")
    oi, oq = unpack_sample(r.output[n][1])
    lines.append(f"  acc {r.acc[n]}  out ({oi}, {oq})  tdata {r.output[n][1]:08x}")
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ADDR_ID = 0x0000
ADDR_CTRL = 0x0001
ADDR_STATUS = 0x0002
ADDR_THRESHOLD = 0x0003
ADDR_DROP_COUNT = 0x0004
ADDR_SCALE = 0x0100
ADDR_GAIN = (0x0200, 0x0300, 0x0400)
ADDR_PULSE = 0x1000
ADDR_BRIDGE_STATUS = 0x3FFF

CTRL_MUTE = 1
CTRL_CFR_EN = 2
CTRL_DPD_BYPASS = 4
CTRL_RESET = CTRL_MUTE | CTRL_DPD_BYPASS

BRIDGE_CORE_IN_RESET = 1
BRIDGE_CORE_RESET_SEEN = 2

ID_BASE = 0x47430100


def id_value(num_pulse_gen):
    return ID_BASE + num_pulse_gen


def pulse_address(generator, phase, tap):
    return ADDR_PULSE + 0x100 * generator + 64 * phase + tap


class Registers:
    """Register-visible state as seen from the register port, one transfer at a
    time. A table-set access while muted is held by the core until drained and
    then performed, so it is modelled as performed."""

    def __init__(self, tables):
        self.tables = tables
        self.reset_core()
        self.bridge_status = BRIDGE_CORE_RESET_SEEN

    def reset_core(self):
        self.ctrl = CTRL_RESET
        self.status = 0
        self.tables.threshold = 0xFFFFFF
        self.drop_count = 0

    def reset_cfg(self):
        self.bridge_status = BRIDGE_CORE_RESET_SEEN

    def core_reset_seen(self):
        self.bridge_status |= BRIDGE_CORE_RESET_SEEN

    def table_slot(self, address):
        t = self.tables
        if address == ADDR_THRESHOLD:
            return ("threshold", None)
        if ADDR_SCALE <= address < ADDR_SCALE + 256:
            return (t.scale, address - ADDR_SCALE)
        for k, window in enumerate(ADDR_GAIN):
            if window <= address < window + 256:
                return (t.gain[k], address - window)
        for k in range(t.num_pulse_gen):
            window = ADDR_PULSE + 0x100 * k
            if window <= address < window + 256:
                return (t.pulse[k], address - window)
        return None

    def write(self, address, data):
        data &= 0xFFFFFFFF
        slot = self.table_slot(address)
        if slot is not None:
            if self.ctrl & CTRL_MUTE:
                table, index = slot
                if table == "threshold":
                    self.tables.threshold = data & 0xFFFFFF
                else:
                    table[index] = data
            else:
                self.status |= 1
            return
        if address == ADDR_CTRL:
            self.ctrl = data & 7
        elif address == ADDR_STATUS:
            self.status &= ~data & 1
        elif address == ADDR_DROP_COUNT:
            self.drop_count = 0
        elif address == ADDR_BRIDGE_STATUS:
            self.bridge_status &= ~data & BRIDGE_CORE_RESET_SEEN

    def read(self, address):
        slot = self.table_slot(address)
        if slot is not None:
            if not self.ctrl & CTRL_MUTE:
                return 0
            table, index = slot
            return self.tables.threshold if table == "threshold" else table[index]
        if address == ADDR_ID:
            return id_value(self.tables.num_pulse_gen)
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_DROP_COUNT:
            return self.drop_count
        if address == ADDR_BRIDGE_STATUS:
            return self.bridge_status
        return 0

    def add_drops(self, count):
        self.drop_count = min(DROP_COUNT_MAX, self.drop_count + count)
