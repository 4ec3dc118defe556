"""Bit-exact reference model of the Bazaruto-AEC echo canceller.

    canceller = Canceller()
    result = canceller.run(mic_words, ref_words, Registers())

Input words are (last, data) pairs as driven on mic_in and ref_in. The result
holds the words expected on mic_out and ref_out, frame by frame, and the STATUS
bits. Slice can be driven alone with the words of its own four bands.
"""

import math
from dataclasses import dataclass

import numpy as np

# SIZES
BANDS = 32
MICS = 8
SIDES = 2
TAPS = 48
ORDER = 4
SLICES = 8
SLICE_BANDS = BANDS // SLICES
HISTORY = TAPS + ORDER
UPDATES = 8
STEP_BITS = 16
MIC_FRAME = BANDS * MICS
REF_FRAME = BANDS * SIDES

# STATUS BITS
MIC_SHORT = 1 << 0
MIC_LONG = 1 << 1
REF_SHORT = 1 << 2
REF_LONG = 1 << 3
CLIP = 1 << 4
OVERRUN = 1 << 5

# Hermitian half of a 4 x 4 Gram matrix, in storage order
GRAM_ENTRIES = ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3))
GRAM_INDEX = {pair: index for index, pair in enumerate(GRAM_ENTRIES)}


# WORD ARITHMETIC

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def saturate_array(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(values, -top - 1, top)


# REGISTERS

@dataclass(frozen=True)
class Registers:
    ctrl: int = 0x0000_0003
    mu: int = 0x0000_0001
    delta: int = 0x0008_0000
    decorr_step: int = 0x0000_0040

    def stored(self):
        """The values as the register file keeps them (unused bits dropped, MU_SHIFT limited)."""
        return Registers(ctrl=self.ctrl & 0x3,
                         mu=min(8, max(1, self.mu & 0xF)),
                         delta=self.delta & 0x1FFF_FFFF,
                         decorr_step=self.decorr_step & 0xFFFF)

    @property
    def adapt(self):
        return bool(self.ctrl & 1)

    @property
    def decorr(self):
        return bool(self.ctrl & 2)

    @property
    def mu_shift(self):
        return self.stored().mu

    @property
    def dq(self):
        return self.stored().delta >> 2

    def words(self):
        return [self.ctrl, self.mu, self.delta, self.decorr_step]


# DECORRELATOR

def _table_entry(index):
    value = 32767 * math.sin(2 * math.pi * index / 256)
    return int(math.floor(value + 0.5))


SINE_TABLE = tuple(_table_entry(index) for index in range(65))


def table_sine(theta):
    quadrant = (theta >> 14) & 3
    index = (theta >> 8) & 63
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[64 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[64 - index]


def table_cosine(theta):
    return table_sine((theta + 0x4000) & 0xFFFF)


def rotate(word, theta, direction):
    """Rotate one Q1.15 word by direction * theta. Returns (word, clipped)."""
    re, im = unpack(word)
    cosine = table_cosine(theta)
    sine = direction * table_sine(theta)
    out_re = (re * cosine - im * sine + (1 << 14)) >> 15
    out_im = (re * sine + im * cosine + (1 << 14)) >> 15
    clipped = saturate(out_re, 16) != out_re or saturate(out_im, 16) != out_im
    return pack(saturate(out_re, 16), saturate(out_im, 16)), clipped


class Decorrelator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = [0] * BANDS

    def process(self, frame, registers):
        """Rotate one 64-word reference frame. Returns (words, clipped)."""
        if not registers.decorr:
            self.phase = [0] * BANDS
            return list(frame), False
        words = []
        clipped = False
        for band in range(BANDS):
            for side, direction in ((0, 1), (1, -1)):
                word, clip = rotate(frame[SIDES * band + side], self.phase[band], direction)
                words.append(word)
                clipped |= clip
        step = registers.stored().decorr_step
        self.phase = [(phase + step * (band + 1)) & 0xFFFF for band, phase in enumerate(self.phase)]
        return words, clipped


# GRAM MATRIX

def gram_term(first, second):
    """q(a, b) for history words given as ((L.re, L.im), (R.re, R.im))."""
    real = 0
    imag = 0
    for (a_re, a_im), (b_re, b_im) in zip(first, second):
        real += a_re * b_re + a_im * b_im
        imag += a_re * b_im - a_im * b_re
    return real >> 7, imag >> 7


def gram_direct(history, row, column):
    """Direct 48-term window sum of entry (row, column); history[t] is the word of frame n - t."""
    real = 0
    imag = 0
    for k in range(TAPS):
        term = gram_term(history[row + k], history[column + k])
        real += term[0]
        imag += term[1]
    return wrap(real, 32), wrap(imag, 32)


def gram_matrix(half, dq):
    """Full matrix A = R + dq I from the stored half, lower half conjugated."""
    matrix = [[None] * ORDER for _ in range(ORDER)]
    for (row, column), (re, im) in zip(GRAM_ENTRIES, half):
        matrix[row][column] = (re, im)
        matrix[column][row] = (re, wrap(-im, 32))
    for p in range(ORDER):
        matrix[p][p] = (wrap(matrix[p][p][0] + dq, 32), 0)
    return matrix


# DCD SOLVER

@dataclass
class Solution:
    g: list
    r: list
    updates: int


def dcd_solve(half, dq, eps, conj_eps=True, updates=UPDATES):
    """Solve (R + delta I) g = conj(eps) at quarter scale with dichotomous coordinate descent.

    half is the stored Gram half (10 complex entries), eps four (re, im) Q1.15 pairs.
    conj_eps=False solves against eps itself, which diverges; the checks use it.
    """
    matrix = gram_matrix(half, dq)
    sign = -1 if conj_eps else 1
    residual = [[wrap(re << 8, 32), wrap(sign * (im << 8), 32)] for re, im in eps]
    g = [[0, 0] for _ in range(ORDER)]
    k = 0
    applied = 0
    for _ in range(updates):
        largest = -1
        chosen = 0
        for part in range(2 * ORDER):
            magnitude = abs(residual[part >> 1][part & 1])
            if magnitude > largest:
                largest = magnitude
                chosen = part
        p, imaginary = chosen >> 1, chosen & 1
        diagonal = matrix[p][p][0]
        step = None
        for candidate in range(k, STEP_BITS):
            if largest > diagonal >> (candidate + 1):
                step = candidate
                break
        if step is None:
            break
        k = step
        direction = 1 if residual[p][imaginary] > 0 else -1
        for i in range(ORDER):
            column_re = matrix[i][p][0] >> k
            column_im = matrix[i][p][1] >> k
            if imaginary:
                residual[i][0] = wrap(residual[i][0] + direction * column_im, 32)
                residual[i][1] = wrap(residual[i][1] - direction * column_re, 32)
            else:
                residual[i][0] = wrap(residual[i][0] - direction * column_re, 32)
                residual[i][1] = wrap(residual[i][1] - direction * column_im, 32)
        g[p][imaginary] += direction << (STEP_BITS - 1 - k)
        applied += 1
    return Solution(g=g, r=residual, updates=applied)


# SLICE

class Slice:
    """One partition: four bands, eight microphones, two references."""

    def __init__(self, conj_eps=True):
        self.conj_eps = conj_eps
        self.clear()

    def clear(self):
        """State after the SRAM clear that follows a reset or a BIST run."""
        shape = (SLICE_BANDS, SIDES, HISTORY)
        self.history_re = np.zeros(shape, np.int64)   # [band, side, age]
        self.history_im = np.zeros(shape, np.int64)
        shape = (SLICE_BANDS, MICS, SIDES, TAPS)
        self.coef_re = np.zeros(shape, np.int64)      # 28 fraction bits
        self.coef_im = np.zeros(shape, np.int64)
        self.gram = [[(0, 0)] * len(GRAM_ENTRIES) for _ in range(SLICE_BANDS)]
        self.eps = [[[(0, 0)] * ORDER for _ in range(MICS)] for _ in range(SLICE_BANDS)]

    def history_words(self, band):
        """History of one band as a list indexed by age, each ((L.re, L.im), (R.re, R.im))."""
        re = self.history_re[band].tolist()
        im = self.history_im[band].tolist()
        return [tuple((re[side][age], im[side][age]) for side in range(SIDES)) for age in range(HISTORY)]

    def process_frame(self, mic, ref, registers):
        """mic[band][mic] and ref[band][side] are 32-bit words. Returns errors[band][mic]."""
        registers = registers.stored()
        errors = []
        for band in range(SLICE_BANDS):
            self._push_history(band, ref[band])
            self._update_gram(band)
            error = self._filter(band, mic[band])
            self._update_eps(band, error, registers.mu_shift)
            if registers.adapt:
                self._update_coefficients(band, registers)
            errors.append([pack(re, im) for re, im in error])
        return errors

    def _push_history(self, band, words):
        for array in (self.history_re, self.history_im):
            array[band] = np.roll(array[band], 1, axis=1)
        for side, word in enumerate(words):
            re, im = unpack(word)
            self.history_re[band, side, 0] = re
            self.history_im[band, side, 0] = im

    def _update_gram(self, band):
        history = self.history_words(band)
        old = self.gram[band]
        first_row = []
        for j in range(ORDER):
            added = gram_term(history[0], history[j])
            removed = gram_term(history[TAPS], history[TAPS + j])
            re, im = old[j]
            first_row.append((wrap(re + added[0] - removed[0], 32), wrap(im + added[1] - removed[1], 32)))
        new = []
        for row, column in GRAM_ENTRIES:
            if row == 0:
                new.append(first_row[column])
            else:
                new.append(old[GRAM_INDEX[(row - 1, column - 1)]])
        self.gram[band] = new

    def _filter(self, band, words):
        x_re = self.history_re[band, :, :TAPS]
        x_im = self.history_im[band, :, :TAPS]
        h_re = self.coef_re[band]
        h_im = self.coef_im[band]
        y_re = (h_re * x_re + h_im * x_im).sum(axis=(1, 2))
        y_im = (h_re * x_im - h_im * x_re).sum(axis=(1, 2))
        rounding = 1 << 27
        error = []
        for m, word in enumerate(words):
            d_re, d_im = unpack(word)
            re = saturate(d_re - ((int(y_re[m]) + rounding) >> 28), 16)
            im = saturate(d_im - ((int(y_im[m]) + rounding) >> 28), 16)
            error.append((re, im))
        return error

    def _update_eps(self, band, error, shift):
        for m in range(MICS):
            old = self.eps[band][m]
            decayed = [(re - (re >> shift), im - (im >> shift)) for re, im in old[:ORDER - 1]]
            self.eps[band][m] = [error[m]] + decayed

    def solve(self, band, m, registers):
        return dcd_solve(self.gram[band], registers.dq, self.eps[band][m], self.conj_eps)

    def _update_coefficients(self, band, registers):
        g = [self.solve(band, m, registers).g for m in range(MICS)]
        g_re = np.array([[part[0] for part in row] for row in g], np.int64)   # [mic, p]
        g_im = np.array([[part[1] for part in row] for row in g], np.int64)
        window = np.arange(ORDER)[:, None] + np.arange(TAPS)[None, :]
        x_re = self.history_re[band][:, window]                                 # [side, p, k]
        x_im = self.history_im[band][:, window]
        u_re = np.einsum('spk,mp->msk', x_re, g_re) - np.einsum('spk,mp->msk', x_im, g_im)
        u_im = np.einsum('spk,mp->msk', x_re, g_im) + np.einsum('spk,mp->msk', x_im, g_re)
        shift = 2 + registers.mu_shift
        self.coef_re[band] = saturate_array(self.coef_re[band] + (u_re >> shift), 32)
        self.coef_im[band] = saturate_array(self.coef_im[band] + (u_im >> shift), 32)


# FRAMING

def split_frames(words, length):
    """Cut a stream of (last, data) words into frames. Returns (frames, short, long)."""
    frames = []
    current = []
    short = False
    long = False
    discarding = False
    for last, data in words:
        if discarding:
            discarding = not last
            continue
        current.append(data)
        if last:
            if len(current) < length:
                short = True
                current += [0] * (length - len(current))
            frames.append(current)
            current = []
        elif len(current) == length:
            long = True
            frames.append(current)
            current = []
            discarding = True
    return frames, short, long


# TOP LEVEL

@dataclass
class Result:
    mic_out: list
    ref_out: list
    status: int


class Canceller:
    """aec_top: decorrelator, routing of bands to eight slices, output in band order."""

    def __init__(self, conj_eps=True):
        self.decorrelator = Decorrelator()
        self.slices = [Slice(conj_eps) for _ in range(SLICES)]
        self.status = 0

    def reset(self):
        """rst_n: phases to 0, every slice cleared. STATUS is left to its own reset."""
        self.decorrelator.reset()
        for unit in self.slices:
            unit.clear()

    def bist_clear(self):
        for unit in self.slices:
            unit.clear()

    def process_frame(self, mic_frame, ref_frame, registers):
        """One paired frame: 256 microphone words and 64 reference words in stream order."""
        playback, clipped = self.decorrelator.process(ref_frame, registers)
        if clipped:
            self.status |= CLIP
        output = [0] * MIC_FRAME
        for index, unit in enumerate(self.slices):
            bands = range(SLICE_BANDS * index, SLICE_BANDS * (index + 1))
            mic = [mic_frame[MICS * band:MICS * (band + 1)] for band in bands]
            ref = [playback[SIDES * band:SIDES * (band + 1)] for band in bands]
            errors = unit.process_frame(mic, ref, registers)
            for local, band in enumerate(bands):
                output[MICS * band:MICS * (band + 1)] = errors[local]
        return output, playback

    def run(self, mic_words, ref_words, registers):
        """registers is one Registers for every frame or a list with one per microphone frame."""
        mic_frames, mic_short, mic_long = split_frames(mic_words, MIC_FRAME)
        ref_frames, ref_short, ref_long = split_frames(ref_words, REF_FRAME)
        for flag, bit in ((mic_short, MIC_SHORT), (mic_long, MIC_LONG), (ref_short, REF_SHORT), (ref_long, REF_LONG)):
            if flag:
                self.status |= bit
        if isinstance(registers, Registers):
            registers = [registers] * len(mic_frames)
        mic_out = []
        ref_out = []
        for mic_frame, ref_frame, frame_registers in zip(mic_frames, ref_frames, registers):
            output, playback = self.process_frame(mic_frame, ref_frame, frame_registers)
            mic_out.append(output)
            ref_out.append(playback)
        return Result(mic_out=mic_out, ref_out=ref_out, status=self.status)
