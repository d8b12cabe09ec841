#!/usr/bin/env python3
# Harbor-EQ model self-test

import dataclasses
import os
import random
import shutil
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import gen_cases
import harbor_eq_model as model
import harbor_eq_signal as signal
import harbor_eq_vectors as vectors

PERIODS = 8
PERIOD = signal.chu_period()
SEQUENCE = signal.quantize_sequence(PERIOD)
CONFIG = model.Config(sequence=SEQUENCE, periods=PERIODS,
                      noise_gain=signal.default_noise_gain(PERIOD, SEQUENCE, PERIODS),
                      out_shift=signal.default_out_shift(PERIOD, SEQUENCE, PERIODS))
CHANNELS = [
    ("single path 30 dB", signal.single_path(phase=0.4), 30),
    ("single path 40 dB", signal.single_path(), 40),
    ("two-ray 0.9 at 40 dB", signal.two_ray(spacing=2, ratio=0.9), 40),
    ("two-ray 0.95 at 40 dB", signal.two_ray(spacing=1, ratio=0.95), 40),
    ("multipath 25 dB", signal.multipath(random.Random(7)), 25),
]


def one_packet(channel, snr, length=2000, seed=1):
    packet = signal.make_packet(random.Random(seed), PERIOD, PERIODS, length, channel, snr)
    return packet, model.run_packets([packet.samples], CONFIG)[0]


# Arithmetic definitions

def test_rounding():
    assert model.rs(5, 1) == 3
    assert model.rs(-5, 1) == -2
    assert model.rs(-6, 1) == -3
    assert model.rs(7, 0) == 7
    assert model.rs(3, -2) == 12
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(1 << 23, 24) == (1 << 23) - 1


def test_rsqrt():
    assert model.rsqrt(1 << 13) == 46340
    assert model.rsqrt((1 << 15) - 1) == 23170
    for p_n in range(1 << 13, 1 << 15):
        u = model.rsqrt(p_n)
        assert u * u * p_n <= 1 << 44 < (u + 1) * (u + 1) * p_n


def test_pivot_normalization():
    for p in [1, 2, 3, 100, 2047, 8191, 8192, 32767]:
        k, p_n = model.normalize_pivot(p)
        assert (1 << 13) <= p_n < (1 << 15)
        assert p_n == p * 4 ** k
        assert k == 0 or p * 4 ** (k - 1) < (1 << 13)


# Solve against double precision

def test_solve_against_double():
    for name, channel, snr in CHANNELS:
        packet, result = one_packet(channel, snr)
        solution = result.solution
        exact = model.solve_double(solution.estimate, CONFIG.noise_gain, CONFIG.load_floor)
        scale = 2.0 ** (solution.e_w - model.FW - solution.matrix.e)
        fixed = np.array([complex(re, im) for re, im in solution.taps.c]) * scale
        tap_error = np.linalg.norm(fixed - exact) / np.linalg.norm(exact)
        ok, figures = model.check_accuracy(result, packet.symbols, CONFIG)
        print(f"    {name}: tap error {20 * np.log10(tap_error):.1f} dB, "
              f"MSE {figures['mse_fixed_db']:.2f} dB against {figures['mse_double_db']:.2f} dB, "
              f"excess {figures['excess_db']:+.3f} dB, clamps {figures['clamps']}")
        assert tap_error < 0.1
        assert ok
        assert figures["clamps"] == 0


def test_flipped_tap_fails():
    packet, result = one_packet(signal.two_ray(spacing=2, ratio=0.9), 40)
    taps = list(result.solution.taps.c)
    main = max(range(model.TAPS), key=lambda i: abs(taps[i][0]) + abs(taps[i][1]))
    taps[main] = (-taps[main][0], taps[main][1])
    wrong = dataclasses.replace(result.solution.taps, c=taps)
    outputs = model.fir(wrong, result.samples, CONFIG.signed_out_shift())
    ok, figures = model.check_accuracy(dataclasses.replace(result, outputs=outputs),
                                       packet.symbols, CONFIG)
    print(f"    tap {main} with its real part negated: excess {figures['excess_db']:+.2f} dB")
    assert not ok


def test_bad_rsqrt_fails():
    packet, result = one_packet(signal.single_path(), 30)
    original = model.rsqrt
    model.rsqrt = lambda p_n: original(p_n) + 64
    try:
        bad = model.run_packets([packet.samples], CONFIG)[0]
    finally:
        model.rsqrt = original
    assert bad.outputs != result.outputs


# Second implementation, column by column

class Gaussian:
    def __init__(self, re, im=0):
        self.re = re
        self.im = im

    def __add__(self, other):
        return Gaussian(self.re + other.re, self.im + other.im)

    def __sub__(self, other):
        return Gaussian(self.re - other.re, self.im - other.im)

    def __mul__(self, other):
        if isinstance(other, int):
            return Gaussian(self.re * other, self.im * other)
        return Gaussian(self.re * other.re - self.im * other.im, self.re * other.im + self.im * other.re)

    def conj(self):
        return Gaussian(self.re, -self.im)

    def round(self, s):
        return Gaussian(model.rs(self.re, s), model.rs(self.im, s))

    def limit(self, bits):
        return Gaussian(model.sat(self.re, bits), model.sat(self.im, bits))

    def pair(self):
        return (self.re, self.im)


def second_solve(x, config):
    """The solve written again from the definitions, with a left-looking factorization."""
    periods = config.effective_periods()
    x = [Gaussian(*s) for s in x]
    q = [Gaussian(*s) for s in config.sequence]
    y = [Gaussian(0) for _ in range(32)]
    for n in range(32, 32 * periods):
        y[n % 32] = y[n % 32] + x[n]
    h = [Gaussian(0) for _ in range(32)]
    for l in range(32):
        for n in range(32):
            h[l] = h[l] + q[n].conj() * y[(n + l) % 32]
    e_h = max(0, max(max(abs(v.re), abs(v.im)) for v in h).bit_length() - 14)
    g = [v.round(e_h) for v in h]
    v = 0
    for n in range(64, 32 * periods):
        d = x[n] - x[n - 32]
        v += d.re * d.re + d.im * d.im

    r = [Gaussian(0) for _ in range(60)]
    for m in range(32):
        for l in range(32 - m):
            r[m] = r[m] + g[l + m] * g[l].conj()
    a = max(min((1 << 40) - 1, v * config.noise_gain // 4 ** e_h), r[0].re // 2 ** config.load_floor)
    d = r[0].re + a
    e = max(0, d.bit_length() - 15)
    a_m = min(32767, max(1, model.rs(a, e)))
    A = [[r[i - j].round(e).limit(16) if i > j else Gaussian(model.sat(model.rs(d, e), 16))
          for j in range(i + 1)] for i in range(60)]

    u = [0] * 60
    k = [0] * 60
    clamps = 0
    for j in range(60):
        for i in range(j, 60):
            for l in range(j):
                A[i][j] = (A[i][j] - (A[i][l] * A[j][l].conj()).round(14)).limit(16)
        p = A[j][j].re
        if p < a_m:
            p = a_m
            clamps += 1
        k[j] = 0
        while p * 4 ** k[j] < 8192:
            k[j] += 1
        p_n = p * 4 ** k[j]
        u[j] = 46340
        while u[j] * u[j] * p_n > 1 << 44:
            u[j] -= 1
        for i in range(j + 1, 60):
            A[i][j] = (A[i][j] * u[j]).round(15 - k[j]).limit(16)

    b = [g[46 - i].conj() if 15 <= i <= 46 else Gaussian(0) for i in range(60)]
    ys = []
    for i in range(60):
        t = b[i] * (1 << (7 + model.FY))
        for j in range(i):
            t = t - A[i][j] * ys[j]
        ys.append((t * u[i]).round(29 - k[i]).limit(24))
    w = [None] * 60
    for i in reversed(range(60)):
        s = ys[i] * (1 << (7 + model.FW - model.FY))
        for j in range(i + 1, 60):
            s = s - A[j][i].conj() * w[j]
        w[i] = (s * u[i]).round(29 - k[i]).limit(24)
    e_w = max(0, max(max(abs(c.re), abs(c.im)) for c in w).bit_length() - 14)
    taps = [c.round(e_w) for c in w]
    exponent = e_w - e - e_h

    shift = -(exponent + config.signed_out_shift())
    outputs = []
    for n in range((len(x) + 1) // 2):
        z = Gaussian(0)
        for i in range(60):
            index = 2 * n + 46 - i
            if 0 <= index < len(x):
                z = z + taps[i] * x[index]
        outputs.append(z.round(shift).limit(16).pair())
    return [c.pair() for c in taps], exponent, clamps, outputs


def test_second_implementation():
    for name, channel, snr in CHANNELS:
        packet, result = one_packet(channel, snr, length=700)
        taps, exponent, clamps, outputs = second_solve(packet.samples, CONFIG)
        assert taps == result.solution.taps.c, name
        assert exponent == result.solution.taps.exponent, name
        assert clamps == result.solution.factor.clamps, name
        assert outputs == result.outputs, name
    print(f"    {len(CHANNELS)} packets agree bit for bit")


# Packet rules

def test_cut_short_and_reset_taps():
    long_packet, _ = one_packet(signal.single_path(), 30, length=1300, seed=3)
    short_packet, _ = one_packet(signal.two_ray(), 30, length=200, seed=4)
    packets = [short_packet.samples, long_packet.samples, short_packet.samples]
    results = model.run_packets(packets, CONFIG)
    assert not results[0].own_taps and all(o == (0, 0) for o in results[0].outputs)
    assert results[1].own_taps
    assert not results[2].own_taps and results[2].source == 1
    assert results[2].outputs == model.fir(results[1].taps, short_packet.samples,
                                           CONFIG.signed_out_shift())
    assert [len(r.outputs) for r in results] == [100, 650, 100]


def test_stream_discards_before_start():
    packet, result = one_packet(signal.single_path(), 30, length=1301, seed=5)
    stream = [(0, (100, -100))] * 3 + [(int(n == 0), s) for n, s in enumerate(packet.samples)]
    results = model.run_stream(stream, CONFIG)
    assert len(results) == 1 and len(results[0].outputs) == 651
    assert results[0].outputs == result.outputs


# Vector files

def replay(folder, name):
    """Run the model from a case's input files and compare with its expected files."""
    path = lambda kind: vectors.case_path(folder, name, kind)
    writes = [vectors.unpack_cfg(w) for w in vectors.read_hex(path("cfg"))]
    config = vectors.config_from_writes(writes, model.Config)
    stream = [vectors.unpack_in(w) for w in vectors.read_hex(path("in"))]
    results = model.run_stream(stream, config)
    expected = [vectors.unpack_out(w) for w in vectors.read_hex(path("out"))]
    produced = [(int(n == 0), s) for r in results for n, s in enumerate(r.outputs)]
    framing = [vectors.unpack_pkt(w) for w in vectors.read_hex(path("pkt"))]
    return (produced == expected
            and framing == [(int(r.own_taps), len(r.samples)) for r in results]
            and len(expected) == sum((length + 1) // 2 for _, length in framing))


def test_vectors_replay():
    names = [case["name"] for case in gen_cases.CASES]
    for name in names:
        assert replay(gen_cases.CASES_FOLDER, name), name
    print(f"    {len(names)} cases reproduced from their input files")

    folder = tempfile.mkdtemp(prefix="harbor_eq_replay_")
    try:
        for kind in ["cfg", "in", "out", "pkt"]:
            shutil.copy(vectors.case_path(gen_cases.CASES_FOLDER, "plain", kind), folder)
        target = vectors.case_path(folder, "plain", "out")
        lines = open(target).read().split("\n")
        lines[100] = lines[100][:-1] + ("0" if lines[100][-1] != "0" else "1")
        open(target, "w").write("\n".join(lines))
        assert not replay(folder, "plain")
    finally:
        shutil.rmtree(folder)


def test_alternatives_hold_expected():
    folder = gen_cases.CASES_FOLDER
    names = sorted(f[:-len(".alt.hex")] for f in os.listdir(folder) if f.endswith(".alt.hex"))
    assert "short" in names and "workload" in names
    for name in names:
        blocks = vectors.read_alternatives(vectors.case_path(folder, name, "alt"))
        expected = [vectors.unpack_out(w) for w in vectors.read_hex(vectors.case_path(folder, name, "out"))]
        framing = [vectors.unpack_pkt(w) for w in vectors.read_hex(vectors.case_path(folder, name, "pkt"))]
        assert sorted(blocks) == list(range(len(framing)))
        start = 0
        for packet, (own, length) in enumerate(framing):
            count = (length + 1) // 2
            first_source, first_body = blocks[packet][0]
            assert first_body == expected[start:start + count]
            assert (first_source == packet) == bool(own)
            sources = [s for s, _ in blocks[packet]]
            assert len(set(sources)) == len(sources)
            assert all(s == packet or s < packet or s == model.ZERO_SOURCE for s in sources)
            start += count
        print(f"    {name}: {sum(len(b) for b in blocks.values())} blocks for {len(blocks)} packets")


def test_alternative_rule():
    blocks = vectors.read_alternatives(vectors.case_path(gen_cases.CASES_FOLDER, "workload", "alt"))
    by_source = {p: dict(b) for p, b in blocks.items()}
    nominal = [by_source[p][p] for p in sorted(blocks)]
    assert vectors.accept_alternatives(blocks, nominal) == list(range(8))

    # drop packet 3, so packet 3 runs on the taps of packet 2
    dropped = list(nominal)
    dropped[3] = by_source[3][2]
    assert vectors.accept_alternatives(blocks, dropped) == [0, 1, 2, 2, 4, 5, 6, 7]

    # taps of packet 1 on packet 3 are not allowed once packet 2 had its own
    stale = list(nominal)
    stale[3] = by_source[3][1]
    assert vectors.accept_alternatives(blocks, stale) is None

    # one changed output is not allowed
    broken = [list(outputs) for outputs in nominal]
    tuser, (re, im) = broken[5][40]
    broken[5][40] = (tuser, (re ^ 1, im))
    assert vectors.accept_alternatives(blocks, broken) is None
    print("    a dropped packet is accepted, stale taps and a changed output are not")


def test_regeneration_is_exact():
    assert gen_cases.main_check(quiet=True) == 0
    folder = tempfile.mkdtemp(prefix="harbor_eq_committed_")
    saved = gen_cases.CASES_FOLDER
    try:
        for name in os.listdir(saved):
            if name.endswith(".hex"):
                shutil.copy(os.path.join(saved, name), folder)
        target = os.path.join(folder, "odd.in.hex")
        data = bytearray(open(target, "rb").read())
        data[3] = ord("0") if data[3] != ord("0") else ord("1")
        open(target, "wb").write(bytes(data))
        gen_cases.CASES_FOLDER = folder
        print("    expect a difference in odd.in.hex, which was changed on purpose")
        assert gen_cases.main_check(quiet=True) != 0
    finally:
        gen_cases.CASES_FOLDER = saved
        shutil.rmtree(folder)


# Register view

PACKET_DONE_BIT = 1 << model.IRQ_BITS["PACKET_DONE"]


class ClearWins(model.RegisterView):
    def cycle(self, events=(), write=None):
        super().cycle(events, write)
        if write is not None and write[0] == model.ADDR_IRQ_STATUS:
            self.irq_status &= ~write[1]


class EnableIgnored(model.RegisterView):
    def cycle(self, events=(), write=None):
        irq = int(self.irq_status != 0)
        super().cycle(events, write)
        self.irq = irq


class RevisionZeroField(model.RegisterView):
    def read(self, address):
        value = super().read(address)
        return value & ~0xF0000 if address == model.ADDR_STATUS else value


def revision_reads(view_type):
    return [view_type(revision=r).read(model.ADDR_STATUS) >> 16 & 0xF for r in model.REVISIONS]


def set_wins_holds(view_type):
    view = view_type(revision=1)
    view.cycle(write=(model.ADDR_IRQ_ENABLE, PACKET_DONE_BIT))
    view.cycle(events=["PACKET_DONE"])
    view.cycle(events=["PACKET_DONE"], write=(model.ADDR_IRQ_STATUS, PACKET_DONE_BIT))
    held = view.read(model.ADDR_IRQ_STATUS) == PACKET_DONE_BIT
    levels = []
    for _ in range(3):
        view.cycle()
        levels.append(view.irq)
    return held and levels == [1, 1, 1]


def enable_gates_irq(view_type):
    view = view_type(revision=1)
    view.cycle(events=["PACKET_DONE"])
    view.cycle()
    if view.irq:
        return False
    view.cycle(write=(model.ADDR_IRQ_ENABLE, PACKET_DONE_BIT))
    first = view.irq
    view.cycle()
    return first == 0 and view.irq == 1


def test_register_revisions():
    for revision in model.REVISIONS:
        view = model.RegisterView(revision=revision)
        status = view.read(model.ADDR_STATUS) & view.mask(model.ADDR_STATUS)
        assert status == (revision << 16) | (3 << 12), hex(status)
        assert view.read(model.ADDR_ID) == 0x48455131
        print(f"    revision {revision}: STATUS reads {status:#010x} under {view.mask(model.ADDR_STATUS):#010x}")
    assert revision_reads(model.RegisterView) == [0, 1]
    assert revision_reads(RevisionZeroField) == [0, 0]
    try:
        model.RegisterView(revision=2)
    except ValueError:
        pass
    else:
        raise AssertionError("revision 2 was accepted")
    print("    a view that reads REVISION as 0 in revision 1 is caught")


def test_packet_done_set_and_clear():
    view = model.RegisterView(revision=1)
    view.cycle()
    assert view.read(model.ADDR_IRQ_STATUS) == 0
    view.cycle(events=["PACKET_DONE"])
    assert view.read(model.ADDR_IRQ_STATUS) == PACKET_DONE_BIT
    assert view.read(model.ADDR_PACKET_COUNT) == 1
    view.cycle(write=(model.ADDR_IRQ_STATUS, 0x0F))
    assert view.read(model.ADDR_IRQ_STATUS) == PACKET_DONE_BIT
    view.cycle(write=(model.ADDR_IRQ_STATUS, PACKET_DONE_BIT))
    assert view.read(model.ADDR_IRQ_STATUS) == 0
    assert view.read(model.ADDR_PACKET_COUNT) == 1

    # revision 0 counts the packet but has no bit for it
    view = model.RegisterView(revision=0)
    view.cycle(events=["PACKET_DONE", "TAPS_READY"])
    assert view.read(model.ADDR_IRQ_STATUS) == 0x01
    assert view.read(model.ADDR_PACKET_COUNT) == 1
    view.cycle(write=(model.ADDR_IRQ_ENABLE, 0x1F))
    assert view.read(model.ADDR_IRQ_ENABLE) == 0x0F
    print("    revision 1 sets and clears bit 4, revision 0 reads it as 0")


def test_packet_done_set_wins():
    assert set_wins_holds(model.RegisterView)
    view = model.RegisterView(revision=1)
    view.cycle(events=["TAPS_READY", "PACKET_DONE"])
    view.cycle(events=["TAPS_READY"], write=(model.ADDR_IRQ_STATUS, 0x11))
    assert view.read(model.ADDR_IRQ_STATUS) == 0x01
    assert not set_wins_holds(ClearWins)
    print("    the event wins and reg_irq's flop stays 1, a view where the write wins is caught")


def test_packet_done_enable():
    assert enable_gates_irq(model.RegisterView)
    view = model.RegisterView(revision=1)
    view.cycle(write=(model.ADDR_IRQ_ENABLE, 0x1F))
    assert view.read(model.ADDR_IRQ_ENABLE) == 0x1F
    view.cycle(events=["PACKET_DONE"])
    view.cycle(write=(model.ADDR_IRQ_STATUS, PACKET_DONE_BIT))
    assert view.irq == 1
    view.cycle()
    assert view.irq == 0

    # revision 0 never raises the interrupt for a counted packet
    view = model.RegisterView(revision=0)
    view.cycle(write=(model.ADDR_IRQ_ENABLE, 0x1F))
    for _ in range(3):
        view.cycle(events=["PACKET_DONE"])
    assert view.irq == 0 and view.read(model.ADDR_PACKET_COUNT) == 3
    assert not enable_gates_irq(EnableIgnored)
    print("    the interrupt follows the enable one cycle later, a view that ignores the enable is caught")


def test_packet_count_meets_clear():
    for revision in model.REVISIONS:
        view = model.RegisterView(revision=revision)
        for _ in range(3):
            view.cycle(events=["PACKET_DONE"])
        view.cycle(write=(model.ADDR_IRQ_STATUS, PACKET_DONE_BIT))
        view.cycle(events=["PACKET_DONE"], write=(model.ADDR_PACKET_COUNT, 0))
        assert view.read(model.ADDR_PACKET_COUNT) == 1
        assert view.read(model.ADDR_IRQ_STATUS) == (PACKET_DONE_BIT if revision else 0)
        view.cycle(write=(model.ADDR_PACKET_COUNT, 0xFFFF))
        assert view.read(model.ADDR_PACKET_COUNT) == 0

    view = model.RegisterView(revision=1)
    for _ in range(1 << 16):
        view.cycle(events=["PACKET_DONE"])
    assert view.read(model.ADDR_PACKET_COUNT) == 0
    print("    a clear beside a count leaves 1 in both revisions, and the count wraps")


def test_core_reset_clears_packet_done():
    view = model.RegisterView(revision=1)
    view.cycle(write=(model.ADDR_IRQ_ENABLE, 0x1F))
    view.cycle(events=list(model.IRQ_BITS))
    view.cycle()
    assert view.irq == 1 and view.read(model.ADDR_IRQ_STATUS) == 0x1F
    view.core_reset()
    assert view.read(model.ADDR_IRQ_STATUS) == 0
    assert view.read(model.ADDR_IRQ_ENABLE) == 0
    assert view.read(model.ADDR_PACKET_COUNT) == 0
    assert view.irq == 0
    assert view.read(model.ADDR_STATUS) >> 16 & 0xF == 1
    view.cycle(events=["PACKET_DONE"])
    view.cycle()
    assert view.read(model.ADDR_IRQ_STATUS) == PACKET_DONE_BIT and view.irq == 0


TESTS = [
    test_rounding,
    test_rsqrt,
    test_pivot_normalization,
    test_solve_against_double,
    test_flipped_tap_fails,
    test_bad_rsqrt_fails,
    test_second_implementation,
    test_cut_short_and_reset_taps,
    test_stream_discards_before_start,
    test_vectors_replay,
    test_alternatives_hold_expected,
    test_alternative_rule,
    test_regeneration_is_exact,
    test_register_revisions,
    test_packet_done_set_and_clear,
    test_packet_done_set_wins,
    test_packet_done_enable,
    test_packet_count_meets_clear,
    test_core_reset_clears_packet_done,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        print(f"running {test.__name__}", flush=True)
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"PASS {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
