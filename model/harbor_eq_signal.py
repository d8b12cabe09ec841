# Harbor-EQ test signals

import math
from dataclasses import dataclass

import numpy as np

from harbor_eq_model import FW, PERIOD, CHANNEL_TAPS

SAMPLE_LIMIT = 2047
RECEIVED_RMS = 600.0
SEQUENCE_AMPLITUDE = 127
MAIN_DELAY = 12


# Preamble

def chu_period(root=1):
    return np.array([complex(math.cos(math.pi * root * n * n / PERIOD),
                             -math.sin(math.pi * root * n * n / PERIOD)) for n in range(PERIOD)])


def quantize_sequence(period, amplitude=SEQUENCE_AMPLITUDE):
    return [(int(round(v.real * amplitude)), int(round(v.imag * amplitude))) for v in period]


def correlation_gain(period, q, periods):
    """Gain from the channel in symbol units to the estimator's h."""
    total = sum(complex(re, -im) * v for (re, im), v in zip(q, period))
    return (periods - 1) * total.real


def default_noise_gain(period, q, periods):
    """Scale from v to the loading sigma_n^2 / sigma_s^2 in the domain of h."""
    gain = correlation_gain(period, q, periods)
    return int(round(gain * gain / (2 * PERIOD * (periods - 2))))


def default_out_shift(period, q, periods, target_bits=13):
    """Shift that puts a unit symbol at about 2^target_bits at the output."""
    gain = correlation_gain(period, q, periods)
    return int(round(target_bits + math.log2(gain) - FW))


# Random values

def gaussian(rng, count):
    """Complex Gaussian values of unit power, by Box-Muller on random()."""
    values = []
    for _ in range(count):
        radius = math.sqrt(-math.log(1.0 - rng.random()))
        angle = 2 * math.pi * rng.random()
        values.append(complex(radius * math.cos(angle), radius * math.sin(angle)))
    return np.array(values, dtype=complex)


def qpsk(rng, count):
    scale = 1 / math.sqrt(2)
    values = [complex(1 if rng.random() < 0.5 else -1, 1 if rng.random() < 0.5 else -1) * scale
              for _ in range(count)]
    return np.array(values, dtype=complex)


# Channels

def single_path(delay=MAIN_DELAY, phase=0.0):
    h = np.zeros(CHANNEL_TAPS, dtype=complex)
    h[delay] = complex(math.cos(phase), math.sin(phase))
    return h


def two_ray(delay=MAIN_DELAY, spacing=2, ratio=0.9, phase=2.0):
    h = single_path(delay)
    h[delay + spacing] = ratio * complex(math.cos(phase), math.sin(phase))
    return h


def multipath(rng, delay=MAIN_DELAY, spread=3.0, echo_power=0.5, length=20):
    h = np.zeros(CHANNEL_TAPS, dtype=complex)
    power = np.array([echo_power * math.exp(-n / spread) for n in range(length)])
    h[delay:delay + length] = gaussian(rng, length) * np.sqrt(power)
    h[delay] = 1.0
    return h


# Packets

@dataclass
class Packet:
    symbols: np.ndarray
    samples: list
    clipped: int


def make_packet(rng, period, periods, length, channel, snr_db):
    """One received packet: preamble, stand-in data, channel, noise and 12-bit samples."""
    preamble = np.tile(period, periods)
    data = qpsk(rng, max(0, length - len(preamble)))
    symbols = np.concatenate([preamble, data])[:length]

    # run the channel over the tail of the previous transmission
    history = qpsk(rng, CHANNEL_TAPS - 1)
    received = np.convolve(channel, np.concatenate([history, symbols]))[CHANNEL_TAPS - 1:][:length]

    signal_power = float(np.sum(np.abs(channel) ** 2))
    scale = RECEIVED_RMS / math.sqrt(signal_power)
    noise_rms = RECEIVED_RMS * 10 ** (-snr_db / 20)
    analog = received * scale + gaussian(rng, length) * noise_rms

    samples = []
    clipped = 0
    for value in analog:
        parts = []
        for part in (value.real, value.imag):
            level = int(math.floor(part + 0.5))
            if level > SAMPLE_LIMIT or level < -SAMPLE_LIMIT - 1:
                clipped += 1
                level = max(-SAMPLE_LIMIT - 1, min(SAMPLE_LIMIT, level))
            parts.append(level)
        samples.append(tuple(parts))
    return Packet(symbols=symbols, samples=samples, clipped=clipped)
