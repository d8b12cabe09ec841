#!/usr/bin/env python3
# Harbor-EQ vector generator

import argparse
import filecmp
import os
import random
import shutil
import sys
import tempfile

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import harbor_eq_model as model
import harbor_eq_signal as signal
import harbor_eq_vectors as vectors

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
MEASURED_MINIMUM = 200
PERIOD_LENGTH = model.PERIOD


# Channels by name

def channel(rng, kind):
    name, *values = kind
    if name == "single":
        return signal.single_path(phase=values[0] if values else 0.0)
    if name == "two_ray":
        spacing, ratio, phase = values
        return signal.two_ray(spacing=spacing, ratio=ratio, phase=phase)
    if name == "multipath":
        return signal.multipath(rng, spread=values[0])
    if name == "taps":
        h = np.zeros(model.CHANNEL_TAPS, dtype=complex)
        h[signal.MAIN_DELAY:signal.MAIN_DELAY + len(values[0])] = values[0]
        return h
    raise ValueError(name)


# Crafted packets

def crafted_packet(rng, period, periods, length, kind):
    """Packets outside the channel model, for the limits of the arithmetic."""
    preamble_length = PERIOD_LENGTH * periods
    if kind == "zero":
        samples = [(0, 0)] * length
    elif kind == "full_scale":
        chips = [period[n % PERIOD_LENGTH] for n in range(preamble_length)]
        samples = [(max(-2048, min(2047, int(round(2047 * v.real)))),
                    max(-2048, min(2047, int(round(2047 * v.imag))))) for v in chips]
        samples += [(rng.choice((2047, -2048)), rng.choice((2047, -2048)))
                    for _ in range(length - preamble_length)]
    elif kind == "impulse":
        samples = [(2047, -2048) if n % PERIOD_LENGTH == 0 else (0, 0) for n in range(preamble_length)]
        samples += [(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                    for _ in range(length - preamble_length)]
    elif kind == "binomial":
        # A noise-free channel with a fourth-order zero, which the smallest loading floor cannot keep
        # positive definite in 16 bits
        packet = signal.make_packet(rng, period, periods, length, channel(rng, ("taps", [1, 4, 6, 4, 1])), 90)
        return signal.Packet(symbols=None, samples=packet.samples, clipped=packet.clipped)
    elif kind == "alternating":
        # Full-scale periods of alternating sign: with an even number of summed periods the
        # period sum is only the small step added to period 1, while the noise sum is near its largest.
        chips = [(rng.choice((2047, -2047)), rng.choice((2047, -2047))) for _ in range(PERIOD_LENGTH)]
        samples = []
        for n in range(preamble_length):
            sign = 1 if (n // PERIOD_LENGTH) % 2 == 0 else -1
            re, im = chips[n % PERIOD_LENGTH]
            step = 1 if n // PERIOD_LENGTH == 1 and n % 4 == 0 else 0
            samples.append((sign * re - step, sign * im))
        samples += [(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                    for _ in range(length - preamble_length)]
    else:
        raise ValueError(kind)
    return signal.Packet(symbols=None, samples=samples, clipped=0)


# Case list

CASES = [
    {
        "name": "plain",
        "seed": 101,
        "periods": 8,
        "discarded": 5,
        "packets": [
            (1300, ("single", 0.7), 30),
            (1300, ("two_ray", 1, 0.5, 2.5), 30),
        ],
    },
    {
        "name": "workload",
        "seed": 202,
        "periods": 8,
        "packets": [
            (1300, ("single", 0.0), 30),
            (1300, ("two_ray", 1, 0.5, 1.0), 25),
            (1300, ("multipath", 3.0), 30),
            (1300, ("two_ray", 2, 0.8, -2.0), 35),
            (1300, ("multipath", 2.0), 20),
            (1300, ("single", 2.4), 20),
            (1300, ("two_ray", 1, 0.9, 0.5), 30),
            (1300, ("multipath", 4.0), 35),
        ],
    },
    {
        "name": "high_snr",
        "seed": 303,
        "periods": 8,
        "packets": [
            (1500, ("two_ray", 1, 0.95, 2.0), 40),
            (1500, ("two_ray", 2, 0.9, -1.2), 40),
        ],
    },
    {
        "name": "short",
        "seed": 404,
        "periods": 8,
        "packets": [
            (1300, ("single", 0.3), 30),
            (255, ("two_ray", 1, 0.5, 1.0), 30),
            (256, ("two_ray", 2, 0.7, -1.0), 30),
            (400, ("multipath", 3.0), 30),
            (300, ("two_ray", 1, 0.8, 2.0), 30),
            (500, ("single", -1.5), 30),
            (1300, ("multipath", 2.0), 30),
            (100, ("single", 0.0), 30),
        ],
    },
    {
        "name": "edge",
        "seed": 707,
        "periods": 8,
        "packets": [
            (1300, ("crafted", "full_scale"), None),
            (1300, ("crafted", "zero"), None),
            (1301, ("crafted", "impulse"), None),
        ],
    },
    {
        "name": "long",
        "seed": 505,
        "periods": 8,
        "packets": [
            (8000, ("multipath", 3.0), 30),
        ],
    },
    {
        "name": "smooth",
        "seed": 808,
        "periods": 8,
        "packets": [
            (1300, ("taps", [1, 2, 1]), 40),
            (1300, ("taps", [1, 3, 3, 1]), 35),
        ],
    },
    {
        "name": "breakdown",
        "seed": 909,
        "periods": 8,
        "load_floor": 15,
        "noise_gain": 0,
        "out_shift_offset": -14,
        "packets": [
            (800, ("crafted", "binomial"), None),
        ],
    },
    {
        "name": "loading",
        "seed": 1010,
        "periods": 9,
        "noise_gain": 0xFFFFFF,
        "out_shift_offset": 2,
        "packets": [
            (700, ("crafted", "alternating"), None),
        ],
    },
    {
        "name": "odd",
        "seed": 606,
        "periods": 5,
        "packets": [
            (1301, ("two_ray", 1, 0.6, 0.4), 30),
            (1555, ("multipath", 3.0), 25),
            (1999, ("single", 1.1), 35),
            (1303, ("two_ray", 3, 0.7, -0.8), 30),
            (101, ("single", 0.0), 30),
        ],
    },
]


# Case build

def build_case(case):
    rng = random.Random(case["seed"])
    periods = case["periods"]
    period = signal.chu_period()
    q = signal.quantize_sequence(period)
    config = model.Config(
        sequence=q,
        periods=periods,
        noise_gain=case.get("noise_gain", signal.default_noise_gain(period, q, periods)),
        load_floor=case.get("load_floor", 10),
        out_shift=signal.default_out_shift(period, q, periods) + case.get("out_shift_offset", 0),
    )

    stream = []
    for _ in range(case.get("discarded", 0)):
        stream.append((0, signal.make_packet(rng, period, periods, 1, signal.single_path(), 30).samples[0]))
    packets = []
    for length, kind, snr in case["packets"]:
        if kind[0] == "crafted":
            packet = crafted_packet(rng, period, periods, length, kind[1])
        else:
            packet = signal.make_packet(rng, period, periods, length, channel(rng, kind), snr)
        packets.append(packet)
        stream.extend((int(n == 0), sample) for n, sample in enumerate(packet.samples))

    results = model.run_stream(stream, config)
    return config, stream, packets, results


def output_words(results):
    for result in results:
        for n, sample in enumerate(result.outputs):
            yield vectors.out_line(n == 0, sample)


def alternative_words(results, config):
    out_shift = config.signed_out_shift()
    complete = [r.index for r in results if r.complete]
    first = complete[0] if complete else len(results)
    for result in results:
        if result.index < first:
            sources = [model.ZERO_SOURCE]
        elif result.index == first:
            sources = [first]
        else:
            earlier = [m for m in reversed(complete) if m < result.index]
            sources = ([result.index] if result.complete else []) + earlier
        for source in sources:
            if source == model.ZERO_SOURCE:
                taps = model.TapSet.zero()
            else:
                taps = results[source].solution.taps
            outputs = model.fir(taps, result.samples, out_shift)
            yield vectors.alt_header(result.index, source, len(outputs))
            for n, sample in enumerate(outputs):
                yield vectors.alt_output(n == 0, sample)


def write_case(folder, case):
    config, stream, packets, results = build_case(case)
    name = case["name"]
    path = lambda kind: vectors.case_path(folder, name, kind)
    vectors.write_hex(path("cfg"), [vectors.cfg_line(a, d) for a, d in config.register_writes()],
                      vectors.CFG_DIGITS)
    vectors.write_hex(path("in"), [vectors.in_line(t, s) for t, s in stream], vectors.IN_DIGITS)
    vectors.write_hex(path("out"), list(output_words(results)), vectors.OUT_DIGITS)
    vectors.write_hex(path("pkt"), [vectors.pkt_line(r.own_taps, len(r.samples)) for r in results],
                      vectors.PKT_DIGITS)
    if sum(r.complete for r in results) >= 3:
        vectors.write_hex(path("alt"), list(alternative_words(results, config)), vectors.ALT_DIGITS)
    return config, packets, results


# Report

def report(case, config, packets, results):
    print(f"case {case['name']}: {len(results)} packets, P={config.periods}, "
          f"NOISE_GAIN={config.noise_gain}, OUT_SHIFT={config.out_shift}, "
          f"clipped input parts {sum(p.clipped for p in packets)}")
    failures = 0
    for result, packet in zip(results, packets):
        line = f"  packet {result.index}: {len(result.samples)} samples, "
        if not result.own_taps:
            line += f"current taps of {result.source:#04x}"
        else:
            solution = result.solution
            stats = dict(solution.stats)
            line += (f"e_h={solution.estimate.e_h} e={solution.matrix.e} e_w={solution.e_w} "
                     f"T={solution.taps.exponent} max|y|={model.max_part(solution.y)} "
                     f"max|w|={model.max_part(solution.w)} clamps={solution.factor.clamps}")
            if stats:
                line += f" saturations={stats}"
            if packet.symbols is not None and \
                    len(model.measured_outputs(len(result.samples), config.effective_periods())) \
                    >= MEASURED_MINIMUM:
                figures = model.accuracy(result, packet.symbols, config)
                line += (f" mse={figures['mse_fixed_db']:.2f} dB double={figures['mse_double_db']:.2f} dB"
                         f" excess={figures['excess_db']:+.3f} dB")
                if figures["excess_db"] > 0.5:
                    failures += 1
                    line += " FAIL"
                elif figures["excess_db"] < -0.5:
                    line += " (better than double precision by more than 0.5 dB)"
            if case["name"] == "high_snr" and solution.factor.clamps:
                failures += 1
                line += " FAIL (clamped pivot)"
        peak = max((max(abs(s[0]), abs(s[1])) for s in result.outputs), default=0)
        line += f" max|out|={peak} out_sat={result.output_saturations}"
        print(line)
    return failures


def generate(folder, quiet=False):
    os.makedirs(folder, exist_ok=True)
    failures = 0
    for case in CASES:
        print(f"generating {case['name']}", flush=True)
        config, packets, results = write_case(folder, case)
        if not quiet:
            failures += report(case, config, packets, results)
    if failures:
        print(f"accuracy FAILED in {failures} packets")
    return failures


def main_check(quiet=False):
    """Generate into a temporary folder and compare byte for byte with the committed files."""
    folder = tempfile.mkdtemp(prefix="harbor_eq_cases_")
    try:
        failures = generate(folder, quiet)
        names = sorted(f for f in os.listdir(folder) if f.endswith(".hex"))
        committed = sorted(f for f in os.listdir(CASES_FOLDER) if f.endswith(".hex"))
        match, mismatch, errors = filecmp.cmpfiles(folder, CASES_FOLDER, names, shallow=False)
        extra = sorted(set(committed) - set(names))
    finally:
        shutil.rmtree(folder)
    for name in mismatch + errors + extra:
        print(f"differs: {name}")
    if mismatch or errors or extra:
        print("check FAILED")
        return 1
    print(f"check passed: {len(match)} files identical")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Regenerate the test vectors from the reference model.")
    parser.add_argument("--out", default=CASES_FOLDER, help="folder to write (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="generate into a temporary folder and compare with tests/cases")
    parser.add_argument("--quiet", action="store_true", help="print no per-packet figures")
    arguments = parser.parse_args()
    if arguments.check:
        return main_check(arguments.quiet)
    return 1 if generate(arguments.out, arguments.quiet) else 0


if __name__ == "__main__":
    sys.exit(main())
