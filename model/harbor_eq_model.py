# Harbor-EQ reference model

import math
from dataclasses import dataclass, field

import numpy as np

PERIOD = 32
CHANNEL_TAPS = 32
TAPS = 60
DELAY = 46
FY = 6
FW = 10
NOISE_LIMIT = (1 << 40) - 1


# Rounding and saturation

def rs(x, s):
    if s > 0:
        return (x + (1 << (s - 1))) >> s
    if s == 0:
        return x
    return x << -s


def rs_c(z, s):
    return (rs(z[0], s), rs(z[1], s))


def sat(x, bits, stats=None, name=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if x > high or x < low:
        if stats is not None:
            stats[name] = stats.get(name, 0) + 1
        return high if x > high else low
    return x


def sat16_c(z, stats=None, name="sat16"):
    return (sat(z[0], 16, stats, name), sat(z[1], 16, stats, name))


def sat24_c(z, stats=None, name="sat24"):
    return (sat(z[0], 24, stats, name), sat(z[1], 24, stats, name))


def bitlen(m):
    return int(m).bit_length()


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def max_part(values):
    return max((max(abs(v[0]), abs(v[1])) for v in values), default=0)


# Estimator

def period_sum(x, periods):
    return [
        (sum(x[PERIOD * p + k][0] for p in range(1, periods)),
         sum(x[PERIOD * p + k][1] for p in range(1, periods)))
        for k in range(PERIOD)
    ]


def correlate(y, q):
    h = []
    for lag in range(CHANNEL_TAPS):
        re = 0
        im = 0
        for n in range(PERIOD):
            term = cmul(conj(q[n]), y[(n + lag) % PERIOD])
            re += term[0]
            im += term[1]
        h.append((re, im))
    return h


def estimate_exponent(h):
    return max(0, bitlen(max_part(h)) - 14)


def noise_sum(x, periods):
    v = 0
    for p in range(2, periods):
        for k in range(PERIOD):
            d = csub(x[PERIOD * p + k], x[PERIOD * (p - 1) + k])
            v += d[0] * d[0] + d[1] * d[1]
    return v


@dataclass
class Estimate:
    h: list
    g: list
    e_h: int
    v: int


def estimate(x, q, periods):
    y = period_sum(x, periods)
    h = correlate(y, q)
    e_h = estimate_exponent(h)
    g = [rs_c(value, e_h) for value in h]
    return Estimate(h=h, g=g, e_h=e_h, v=noise_sum(x, periods))


# Matrix build

def lags(g):
    r = []
    for m in range(CHANNEL_TAPS):
        re = 0
        im = 0
        for l in range(CHANNEL_TAPS - m):
            term = cmul(g[l + m], conj(g[l]))
            re += term[0]
            im += term[1]
        r.append((re, im))
    return r


def loading(r0, v, e_h, noise_gain, load_floor):
    a_n = min(NOISE_LIMIT, (v * noise_gain) >> (2 * e_h))
    a_f = r0 >> load_floor
    return max(a_n, a_f), a_n, a_f


@dataclass
class Matrix:
    lower: list
    e: int
    a: int
    a_m: int


def build_matrix(r, a, stats=None):
    d = r[0][0] + a
    e = max(0, bitlen(d) - 15)
    lower = []
    for i in range(TAPS):
        row = []
        for j in range(i):
            lag = r[i - j] if i - j < CHANNEL_TAPS else (0, 0)
            row.append(sat16_c(rs_c(lag, e), stats, "matrix"))
        row.append((sat(rs(d, e), 16, stats, "matrix"), 0))
        lower.append(row)
    return Matrix(lower=lower, e=e, a=a, a_m=min(32767, max(1, rs(a, e))))


def rhs(g):
    return [conj(g[DELAY - i]) if 15 <= i <= DELAY else (0, 0) for i in range(TAPS)]


# Cholesky

def normalize_pivot(p):
    k = 0
    while p << (2 * k) < (1 << 13):
        k += 1
    return k, p << (2 * k)


def rsqrt(p_n):
    return math.isqrt((1 << 44) // p_n)


@dataclass
class Factor:
    lower: list
    u: list
    k: list
    clamps: int
    pivots: list


def cholesky(matrix, stats=None):
    a = [list(row) for row in matrix.lower]
    u_list = []
    k_list = []
    pivots = []
    clamps = 0
    for j in range(TAPS):
        p = a[j][j][0]
        pivots.append(p)
        if p < matrix.a_m:
            p = matrix.a_m
            clamps += 1
        k, p_n = normalize_pivot(p)
        u = rsqrt(p_n)
        u_list.append(u)
        k_list.append(k)

        # scale the column
        for i in range(j + 1, TAPS):
            a[i][j] = sat16_c(rs_c((a[i][j][0] * u, a[i][j][1] * u), 15 - k), stats, "factor")
        a[j][j] = (u, k)

        # update the trailing triangle
        for i in range(j + 1, TAPS):
            lij = a[i][j]
            for m in range(j + 1, i + 1):
                update = rs_c(cmul(lij, conj(a[m][j])), 14)
                a[i][m] = sat16_c(csub(a[i][m], update), stats, "factor")
    return Factor(lower=a, u=u_list, k=k_list, clamps=clamps, pivots=pivots)


# Substitution and taps

def forward(factor, b, fy=FY, stats=None):
    y = []
    for i in range(TAPS):
        re = b[i][0] << (7 + fy)
        im = b[i][1] << (7 + fy)
        for j in range(i):
            term = cmul(factor.lower[i][j], y[j])
            re -= term[0]
            im -= term[1]
        shift = 29 - factor.k[i]
        y.append(sat24_c(rs_c((re * factor.u[i], im * factor.u[i]), shift), stats, "y"))
    return y


def backward(factor, y, fy=FY, fw=FW, stats=None):
    w = [None] * TAPS
    for i in range(TAPS - 1, -1, -1):
        re = rs(y[i][0], -(7 + fw - fy))
        im = rs(y[i][1], -(7 + fw - fy))
        for j in range(i + 1, TAPS):
            term = cmul(conj(factor.lower[j][i]), w[j])
            re -= term[0]
            im -= term[1]
        shift = 29 - factor.k[i]
        w[i] = sat24_c(rs_c((re * factor.u[i], im * factor.u[i]), shift), stats, "w")
    return w


def normalize_taps(w, e, e_h):
    e_w = max(0, bitlen(max_part(w)) - 14)
    c = [rs_c(value, e_w) for value in w]
    return c, e_w, e_w - e - e_h


@dataclass
class TapSet:
    c: list
    exponent: int

    @staticmethod
    def zero():
        return TapSet(c=[(0, 0)] * TAPS, exponent=0)


@dataclass
class Solution:
    taps: TapSet
    estimate: Estimate
    r: list
    a: int
    a_n: int
    a_f: int
    matrix: Matrix
    factor: Factor
    y: list
    w: list
    e_w: int
    stats: dict = field(default_factory=dict)


def solve(est, noise_gain, load_floor, fy=FY, fw=FW):
    stats = {}
    r = lags(est.g)
    a, a_n, a_f = loading(r[0][0], est.v, est.e_h, noise_gain, load_floor)
    matrix = build_matrix(r, a, stats)
    factor = cholesky(matrix, stats)
    y = forward(factor, rhs(est.g), fy, stats)
    w = backward(factor, y, fy, fw, stats)
    c, e_w, exponent = normalize_taps(w, matrix.e, est.e_h)
    return Solution(taps=TapSet(c=c, exponent=exponent), estimate=est, r=r, a=a, a_n=a_n,
                    a_f=a_f, matrix=matrix, factor=factor, y=y, w=w, e_w=e_w, stats=stats)


# Equalizer

def shift_array(z, s):
    if s > 0:
        return (z + (1 << (s - 1))) >> s
    if s == 0:
        return z
    return z.astype(object) << -s


def fir(taps, x, out_shift, stats=None):
    length = len(x)
    words = (length + 1) // 2
    if length == 0:
        return []
    x_re = np.array([s[0] for s in x], dtype=np.int64)
    x_im = np.array([s[1] for s in x], dtype=np.int64)
    c_re = np.array([t[0] for t in taps.c], dtype=np.int64)
    c_im = np.array([t[1] for t in taps.c], dtype=np.int64)
    z_re = np.convolve(c_re, x_re) - np.convolve(c_im, x_im)
    z_im = np.convolve(c_re, x_im) + np.convolve(c_im, x_re)
    index = 2 * np.arange(words) + DELAY
    s = -(taps.exponent + out_shift)
    out_re = shift_array(z_re[index], s)
    out_im = shift_array(z_im[index], s)
    return [sat16_c((int(a), int(b)), stats, "output") for a, b in zip(out_re, out_im)]


# Packets and stream

@dataclass
class Config:
    sequence: list
    periods: int = 8
    noise_gain: int = 0
    load_floor: int = 10
    out_shift: int = 0

    def effective_periods(self):
        return max(3, self.periods & 0xF)

    def signed_out_shift(self):
        value = self.out_shift & 0x3F
        return value - 64 if value & 0x20 else value

    def register_writes(self):
        writes = [
            (0x05, self.periods & 0xF),
            (0x06, self.noise_gain & 0xFFFFFF),
            (0x07, self.load_floor & 0xF),
            (0x08, self.out_shift & 0x3F),
        ]
        for n, (re, im) in enumerate(self.sequence):
            writes.append((0x20 + n, (re & 0xFF) | ((im & 0xFF) << 8)))
        return writes


@dataclass
class PacketResult:
    index: int
    samples: list
    complete: bool
    own_taps: bool
    source: int
    taps: TapSet
    outputs: list
    solution: Solution = None
    output_saturations: int = 0


ZERO_SOURCE = 0xFF


def split_packets(stream):
    """Cut a stream of (tuser, sample) pairs into packets, dropping what comes before a start."""
    packets = []
    for tuser, sample in stream:
        if tuser:
            packets.append([])
        if packets:
            packets[-1].append(sample)
    return packets


def run_packets(packets, config, dropped=(), fy=FY, fw=FW):
    """Equalize packets in order; indices in dropped lose their estimate and take the current taps."""
    periods = config.effective_periods()
    out_shift = config.signed_out_shift()
    current = TapSet.zero()
    current_source = ZERO_SOURCE
    results = []
    for index, x in enumerate(packets):
        complete = len(x) >= PERIOD * periods
        solution = None
        if complete and index not in dropped:
            est = estimate(x, config.sequence, periods)
            solution = solve(est, config.noise_gain, config.load_floor, fy, fw)
            current = solution.taps
            current_source = index
        stats = {}
        outputs = fir(current, x, out_shift, stats)
        results.append(PacketResult(index=index, samples=x, complete=complete,
                                    own_taps=solution is not None, source=current_source,
                                    taps=current, outputs=outputs, solution=solution,
                                    output_saturations=stats.get("output", 0)))
    return results


def run_stream(stream, config, dropped=()):
    return run_packets(split_packets(stream), config, dropped)


# Double-precision solve

def solve_double(est, noise_gain, load_floor):
    scale = 2.0 ** -est.e_h
    h = np.array([complex(re, im) for re, im in est.h]) * scale
    r = np.array([np.sum(h[m:] * np.conj(h[:CHANNEL_TAPS - m])) for m in range(CHANNEL_TAPS)])
    a_n = est.v * noise_gain * scale * scale
    a_f = r[0].real * 2.0 ** -load_floor
    a = max(a_n, a_f)
    matrix = np.zeros((TAPS, TAPS), dtype=complex)
    for i in range(TAPS):
        for j in range(TAPS):
            m = i - j
            if abs(m) < CHANNEL_TAPS:
                matrix[i, j] = r[m] if m >= 0 else np.conj(r[-m])
        matrix[i, i] += a
    b = np.zeros(TAPS, dtype=complex)
    for i in range(15, DELAY + 1):
        b[i] = np.conj(h[DELAY - i])
    return np.linalg.solve(matrix, b)


def fir_double(c, x):
    samples = np.array([complex(re, im) for re, im in x])
    z = np.convolve(c, samples)
    words = (len(x) + 1) // 2
    return z[2 * np.arange(words) + DELAY]


# Accuracy

def best_gain_mse(outputs, symbols):
    outputs = np.asarray(outputs, dtype=complex)
    symbols = np.asarray(symbols, dtype=complex)
    gain = np.vdot(outputs, symbols) / np.vdot(outputs, outputs).real
    error = gain * outputs - symbols
    return float(np.mean(np.abs(error) ** 2))


def as_complex(outputs):
    return np.array([complex(re, im) for re, im in outputs])


def measured_outputs(length, periods):
    """Outputs whose whole window lies in the data field of the packet."""
    first = -(-(PERIOD * periods + TAPS - 1 - DELAY) // 2)
    last = (length - 1 - DELAY) // 2
    return np.arange(first, last + 1)


def accuracy(result, symbols, config):
    """Excess MSE of the fixed-point outputs over the double-precision solve, in dB."""
    est = result.solution.estimate
    c = solve_double(est, config.noise_gain, config.load_floor)
    exact = fir_double(c, result.samples)
    index = measured_outputs(len(result.samples), config.effective_periods())
    reference = np.asarray(symbols)[2 * index]
    mse_fixed = best_gain_mse(as_complex(result.outputs)[index], reference)
    mse_double = best_gain_mse(exact[index], reference)
    return {
        "mse_fixed_db": 10 * math.log10(mse_fixed),
        "mse_double_db": 10 * math.log10(mse_double),
        "excess_db": 10 * math.log10(mse_fixed / mse_double),
        "clamps": result.solution.factor.clamps,
    }


def check_accuracy(result, symbols, config, margin_db=0.5):
    figures = accuracy(result, symbols, config)
    return figures["excess_db"] <= margin_db, figures


# Register view

REVISIONS = (0, 1)
BLOCK_ID = 0x48455131
ADDR_ID = 0x00
ADDR_STATUS = 0x02
ADDR_IRQ_STATUS = 0x03
ADDR_IRQ_ENABLE = 0x04
ADDR_PACKET_COUNT = 0x0B
STATUS_KNOWN = 0x000FF000
IRQ_BITS = {"TAPS_READY": 0, "PIVOT_CLAMPED": 1, "ESTIMATE_DROPPED": 2, "BUFFER_FULL": 3, "PACKET_DONE": 4}


class RegisterView:
    """ID, STATUS.SOLVER_LANES and STATUS.REVISION, the interrupt registers and PACKET_COUNT, one core_clk cycle at a time.

    Events are named by their IRQ_STATUS bit. PACKET_DONE stands for a packet counted, which revision 0 also counts
    in PACKET_COUNT without a bit of its own. irq is the core_clk flop that reg_irq follows through its synchronizer."""

    def __init__(self, revision=0, lanes=3):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision} is not one of {REVISIONS}")
        self.revision = revision
        self.lanes = lanes
        self.irq_mask = 0x1F if revision >= 1 else 0x0F
        self.core_reset()

    def core_reset(self):
        self.irq_status = 0
        self.irq_enable = 0
        self.packet_count = 0
        self.irq = 0

    def read(self, address):
        """What a read executed in this cycle returns, in the bits of mask(address)."""
        if address == ADDR_ID:
            return BLOCK_ID
        if address == ADDR_STATUS:
            return (self.revision << 16) | ((self.lanes & 0xF) << 12)
        if address == ADDR_IRQ_STATUS:
            return self.irq_status
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_PACKET_COUNT:
            return self.packet_count
        raise KeyError(f"address {address:#04x} is not in the register view")

    @staticmethod
    def mask(address):
        return STATUS_KNOWN if address == ADDR_STATUS else 0xFFFFFFFF

    def cycle(self, events=(), write=None):
        """Close one core_clk cycle with the events named and at most one register write, given as (address, data)."""
        unknown = set(events) - set(IRQ_BITS)
        if unknown:
            raise ValueError(f"unknown events {sorted(unknown)}")
        pulses = sum(1 << IRQ_BITS[name] for name in set(events)) & self.irq_mask
        counted = "PACKET_DONE" in events
        address, data = write if write is not None else (None, 0)

        # take the interrupt from the values before this edge
        self.irq = int(self.irq_status & self.irq_enable != 0)

        # set bits win over a clearing write
        cleared = self.irq_status & ~data if address == ADDR_IRQ_STATUS else self.irq_status
        self.irq_status = (cleared | pulses) & self.irq_mask

        if address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & self.irq_mask

        # a clearing write beside a count leaves 1
        if address == ADDR_PACKET_COUNT:
            self.packet_count = int(counted)
        elif counted:
            self.packet_count = (self.packet_count + 1) & 0xFFFF
