"""Reference signals, echo paths and microphone signals for the checks and the cases.

Random numbers come from Python's seeded generator and every signal is built in
integers, so a seed gives the same words on every machine.
"""

import math
import random

import numpy as np

from aec_model import (BANDS, MICS, REF_FRAME, SIDES, TAPS, Decorrelator, Registers, pack, saturate, split_frames,
                       table_cosine, table_sine, unpack)

FULL_SCALE = 1 << 15
COEF_ONE = 1 << 28

# Standard deviation of a sum of four 16-bit uniform numbers
SPREAD = 37837


class Source:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def normal(self, sigma):
        total = sum(self.random.getrandbits(16) for _ in range(4)) - 2 * 65535
        return (total * sigma) // SPREAD

    def complex_normal(self, sigma):
        return self.normal(sigma), self.normal(sigma)

    def full_scale(self):
        return self.random.choice((-FULL_SCALE, FULL_SCALE - 1))


def word(re, im):
    return pack(saturate(re, 16), saturate(im, 16))


# REFERENCES

def white_references(source, frames, sigma):
    """Complex white noise on both references, sigma per part in LSBs."""
    return [[word(*source.complex_normal(sigma)) for _ in range(BANDS * SIDES)] for _ in range(frames)]


def coloured_references(source, frames, sigma, radius=0.95):
    """Speech-like references: a complex AR(1) process per band, louder at low bands, mostly common to both sides.

    sigma is the stationary level per part of the loudest band, in LSBs.
    """
    radius_q15 = int(radius * FULL_SCALE)
    drive_level = int(sigma * math.sqrt(1 - radius * radius))
    pole = []
    level = []
    for band in range(BANDS):
        theta = ((band % 5 - 2) * 0x0300) & 0xFFFF
        pole.append((radius_q15 * table_cosine(theta) >> 15, radius_q15 * table_sine(theta) >> 15))
        level.append(drive_level * (32 - band // 2) // 32)
    state = [[(0, 0), (0, 0)] for _ in range(BANDS)]
    result = []
    for _ in range(frames):
        frame = []
        for band in range(BANDS):
            common = source.complex_normal(level[band])
            pole_re, pole_im = pole[band]
            for side in range(SIDES):
                own = source.complex_normal(level[band])
                drive_re = (3 * common[0] + 2 * own[0]) >> 2
                drive_im = (3 * common[1] + 2 * own[1]) >> 2
                re, im = state[band][side]
                re, im = ((pole_re * re - pole_im * im) >> 15) + drive_re, ((pole_re * im + pole_im * re) >> 15) + drive_im
                re, im = saturate(re, 16), saturate(im, 16)
                state[band][side] = (re, im)
                frame.append(word(re, im))
        result.append(frame)
    return result


def full_scale_references(source, frames, constant_bands=(0,)):
    """Every part at -1 or +1 - 2^-15. Bands in constant_bands hold -1 - 1j, the largest Gram term."""
    result = []
    for _ in range(frames):
        frame = []
        for band in range(BANDS):
            for _side in range(SIDES):
                if band in constant_bands:
                    frame.append(word(-FULL_SCALE, -FULL_SCALE))
                else:
                    frame.append(word(source.full_scale(), source.full_scale()))
        result.append(frame)
    return result


def constant_references(frames, re, im):
    return [[word(re, im)] * (BANDS * SIDES) for _ in range(frames)]


# ECHO

def echo_path(source, gain=0.5, decay=0.9, delays=(1, 2, 3, 2, 1, 3, 2, 1)):
    """Random exponentially decaying path, Q4.28, shape [band, mic, side, tap].

    gain is the path's total energy over both sides. delays holds a bulk delay in taps per microphone.
    """
    decay_q15 = int(decay * FULL_SCALE)
    weights = [FULL_SCALE]
    for _ in range(TAPS - 1):
        weights.append(weights[-1] * decay_q15 >> 15)
    energy = 2 * SIDES * sum(weight * weight for weight in weights) / FULL_SCALE ** 2
    sigma = int(COEF_ONE * math.sqrt(gain / energy))
    shape = (BANDS, MICS, SIDES, TAPS)
    path_re = np.zeros(shape, np.int64)
    path_im = np.zeros(shape, np.int64)
    for band in range(BANDS):
        for mic in range(MICS):
            for side in range(SIDES):
                scale = sigma
                for tap in range(delays[mic % len(delays)], TAPS):
                    path_re[band, mic, side, tap], path_im[band, mic, side, tap] = source.complex_normal(scale)
                    scale = scale * decay_q15 >> 15
    return path_re, path_im


def microphones(source, playback, path, noise_sigma):
    """Microphone frames (256 words) from the played references through the path, plus near-end noise."""
    path_re, path_im = path
    history_re = np.zeros((BANDS, SIDES, TAPS), np.int64)
    history_im = np.zeros((BANDS, SIDES, TAPS), np.int64)
    result = []
    for frame in playback:
        history_re = np.roll(history_re, 1, axis=2)
        history_im = np.roll(history_im, 1, axis=2)
        for band in range(BANDS):
            for side in range(SIDES):
                history_re[band, side, 0], history_im[band, side, 0] = unpack(frame[SIDES * band + side])
        x_re = history_re[:, None]
        x_im = history_im[:, None]
        echo_re = (path_re * x_re + path_im * x_im).sum(axis=(2, 3))
        echo_im = (path_re * x_im - path_im * x_re).sum(axis=(2, 3))
        words = []
        for band in range(BANDS):
            for mic in range(MICS):
                noise = source.complex_normal(noise_sigma)
                re = ((int(echo_re[band, mic]) + (1 << 27)) >> 28) + noise[0]
                im = ((int(echo_im[band, mic]) + (1 << 27)) >> 28) + noise[1]
                words.append(word(re, im))
        result.append(words)
    return result


# STREAMS

def stream(frames):
    """(last, data) words for whole frames."""
    words = []
    for frame in frames:
        words += [(0, data) for data in frame[:-1]]
        words.append((1, frame[-1]))
    return words


def playback_of(ref_words, registers):
    """What the loudspeakers play: the canceller's own ref_out frames."""
    frames, _, _ = split_frames(ref_words, REF_FRAME)
    decorrelator = Decorrelator()
    return [decorrelator.process(frame, frame_registers)[0] for frame, frame_registers in zip(frames, registers)]


def echo(seed, refs, registers, lead=0, noise=30, **path_options):
    """Input streams for references heard through a random path. Returns (mic_words, ref_words, registers).

    The first lead frames of refs were played before the canceller's reset, so their
    echo is heard but the canceller never sees them.
    """
    source = Source(seed)
    if isinstance(registers, Registers):
        registers = [registers] * (len(refs) - lead)
    ref_words = stream(refs[lead:])
    path = echo_path(source, **path_options)
    playback = refs[:lead] + playback_of(ref_words, registers)
    mics = microphones(source, playback, path, noise)[lead:]
    return stream(mics), ref_words, registers


def mean_power(frames, bands=range(BANDS)):
    """Mean |word|^2 per microphone frame over the given bands, full scale 1."""
    powers = []
    for frame in frames:
        total = 0
        count = 0
        for band in bands:
            for mic in range(MICS):
                re, im = unpack(frame[MICS * band + mic])
                total += re * re + im * im
                count += 1
        powers.append(total / count / FULL_SCALE ** 2)
    return powers
