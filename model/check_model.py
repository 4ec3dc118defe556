#!/usr/bin/env python3
"""Checks of the reference model against its own requirements (R1, R2, R3, R11) and against float arithmetic.

    python3 model/check_model.py [--skip-cases]

Prints one line per check and 'N passed, M failed' last; exits 1 on a failure.
"""

import argparse
import filecmp
import math
import sys
import tempfile
from pathlib import Path

import numpy as np

from aec_model import (BANDS, CLIP, GRAM_ENTRIES, MIC_FRAME, MIC_LONG, MIC_SHORT, REF_FRAME, REF_LONG, REF_SHORT, SIDES,
                       SLICE_BANDS, TAPS, Canceller, Decorrelator, Registers, dcd_solve, gram_direct, gram_matrix, pack,
                       rotate, split_frames, unpack)
import gen_cases
import stimulus

RESULTS = []


def check(name, passed, detail):
    RESULTS.append(passed)
    print(f'{"PASS" if passed else "FAIL"}  {name}: {detail}', flush=True)


def decibel(value):
    return 10 * math.log10(value)


# R2 SOLVER

def check_r2():
    eps = [(0x2000, 0), (0, 0), (0, 0), (0, 0)]
    delta_only = dcd_solve([(0, 0)] * len(GRAM_ENTRIES), 0x0008_0000 >> 2, eps)
    diagonal = [(1 << 17, 0) if row == column else (0, 0) for row, column in GRAM_ENTRIES]   # 2^-6 at quarter scale
    gram_only = dcd_solve(diagonal, 0, eps)
    for label, solution in (('R = 0, delta = 2^-6', delta_only), ('R = 2^-6 I, delta = 0', gram_only)):
        g0 = solution.g[0][0] / 2 ** 15
        r0 = 4 * solution.r[0][0] / 2 ** 25
        others = any(solution.g[p] != [0, 0] for p in range(1, 4)) or solution.g[0][1] != 0
        passed = g0 == 8.0 and r0 == 0.125 and solution.updates == 8 and not others
        check(f'R2 solver, {label}', passed,
              f'g_0 = {g0} (20-bit word {solution.g[0][0]:#x}), r_0 = {r0} at full scale after {solution.updates} updates')


# DCD AGAINST A FLOAT SOLVE

def check_dcd_float():
    source = stimulus.Source(9)
    errors = []
    ratios = []
    for trial in range(200):
        level = 2000 + 40 * trial
        history = [tuple(source.complex_normal(level) for _ in range(SIDES)) for _ in range(TAPS + 4)]
        half = [gram_direct(history, row, column) for row, column in GRAM_ENTRIES]
        dq = 0x0008_0000 >> 2
        eps = [source.complex_normal(3000) for _ in range(4)]
        matrix = gram_matrix(half, dq)
        a = np.array([[complex(*matrix[i][j]) for j in range(4)] for i in range(4)]) / 2 ** 25
        b = np.array([complex(re, -im) for re, im in eps]) / 2 ** 17
        exact = np.linalg.solve(a, b)
        for updates, store in ((64, errors), (8, ratios)):
            g = np.array([complex(*part) for part in dcd_solve(half, dq, eps, updates=updates).g]) / 2 ** 15
            if updates == 64:
                store.append(np.abs(g - exact).max() / np.abs(exact).max())
            else:
                store.append(np.linalg.norm(b - a @ g) / np.linalg.norm(b))
    check('DCD against float solve, 64 updates', max(errors) < 0.01,
          f'largest error {max(errors):.2%} of max |g| over 200 systems (limit 1%)')
    check('DCD against float solve, 8 updates', max(ratios) < 1 and np.mean(ratios) < 0.5,
          f'residual falls to {np.mean(ratios):.2f} of |conj(eps)| on average, {max(ratios):.2f} at worst')


# GRAM WINDOW

def direct_gram(playback, frame):
    """Hermitian half for every band from the played words, zero before frame 0. Shape [band, entry, part]."""
    words = np.zeros((TAPS + 4, BANDS, SIDES, 2), np.int64)
    for age in range(TAPS + 4):
        if frame - age >= 0:
            for index, word in enumerate(playback[frame - age]):
                words[age, index // SIDES, index % SIDES] = unpack(word)
    result = np.zeros((BANDS, len(GRAM_ENTRIES), 2), np.int64)
    for entry, (row, column) in enumerate(GRAM_ENTRIES):
        first = words[row:row + TAPS]
        second = words[column:column + TAPS]
        real = (first[..., 0] * second[..., 0] + first[..., 1] * second[..., 1]).sum(axis=2)
        imag = (first[..., 0] * second[..., 1] - first[..., 1] * second[..., 0]).sum(axis=2)
        for part, value in enumerate((real, imag)):
            total = (value >> 7).sum(axis=0)
            result[:, entry, part] = (total + (1 << 31)) % (1 << 32) - (1 << 31)
    return result


def stored_gram(canceller):
    return np.array([canceller.slices[band // SLICE_BANDS].gram[band % SLICE_BANDS] for band in range(BANDS)],
                    np.int64)


def check_r3():
    source = stimulus.Source(33)
    loud = stimulus.full_scale_references(source, 48, constant_bands=(0, 17))
    silent = stimulus.constant_references(48, 0, 0)
    mic_words, ref_words, registers = stimulus.echo(34, loud + silent, Registers(ctrl=0x1))
    mic_frames, _, _ = split_frames(mic_words, MIC_FRAME)
    ref_frames, _, _ = split_frames(ref_words, REF_FRAME)
    canceller = Canceller()
    playback = []
    mismatches = 0
    negative = 0
    largest_diagonal = 0
    largest_h = 0
    float_error = 0
    for frame, (mic, ref, frame_registers) in enumerate(zip(mic_frames, ref_frames, registers)):
        playback.append(canceller.process_frame(mic, ref, frame_registers)[1])
        stored = stored_gram(canceller)
        expected = direct_gram(playback, frame)
        mismatches += int((stored != expected).any(axis=(1, 2)).sum())
        diagonal = stored[:, [0, 4, 7, 9], 0]
        negative += int((diagonal < 0).sum())
        largest_diagonal = max(largest_diagonal, int(diagonal.max()))
        largest_h = max(largest_h, max(int(np.abs(unit.coef_re).max()) for unit in canceller.slices),
                        max(int(np.abs(unit.coef_im).max()) for unit in canceller.slices))
        values = []
        for band in range(BANDS):
            total = 0
            for past in playback[-TAPS:]:
                for side in range(SIDES):
                    re, im = unpack(past[SIDES * band + side])
                    total += re * re + im * im
            values.append(total / 2 ** 30 / 4)
        float_error = max(float_error, max(abs(stored[band, 0, 0] / 2 ** 25 - values[band]) for band in range(BANDS)))
    check('R3 Gram window, 48 full-scale then 48 silent frames', mismatches == 0,
          f'{mismatches} of {BANDS * len(mic_frames)} band-frames differ from the direct 96-term sum in any entry')
    check('R3 diagonal stays in range', negative == 0 and largest_diagonal <= 48 << 25,
          f'largest G_pp {largest_diagonal / 2 ** 25:.3f} (limit 48), {negative} negative')
    check('R3 G_00 against float', float_error <= TAPS / 2 ** 25,
          f'largest difference {float_error * 2 ** 25:.1f} LSB (limit {TAPS}, one truncation a term)')
    check('R3 coefficients bounded', largest_h < (1 << 31) - 1,
          f'largest |h| part {largest_h / 2 ** 28:.3f} (saturation at 8)')


# R11 DECORRELATOR

def check_r11():
    word = pack(0x6000, -0x6000)
    wrong = 0
    saturated = 0
    unclear = 0
    margin = 2 ** -12
    for theta in range(0, 1 << 16, 1 << 8):
        angle = 2 * math.pi * theta / (1 << 16)
        for direction in (1, -1):
            out, clipped = rotate(word, theta, direction)
            value = complex(0.75, -0.75) * complex(math.cos(angle), direction * math.sin(angle))
            over = [abs(part) > 1 + margin for part in (value.real, value.imag)]
            under = [abs(part) < 1 - margin for part in (value.real, value.imag)]
            rails = [part in (-0x8000, 0x7FFF) for part in unpack(out)]
            wrong += sum(high and not rail for high, rail in zip(over, rails))
            wrong += sum(low and rail for low, rail in zip(under, rails))
            if any(over):
                wrong += not clipped
            elif all(under):
                wrong += clipped
            else:
                unclear += 1
            saturated += clipped
    check('R11 sweep of 0.75 - 0.75j over 256 phases', wrong == 0 and saturated > 0,
          f'{saturated} of 512 rotations saturate, {wrong} disagree with |part| > 1, {unclear} within 2^-12 of 1')

    decorrelator = Decorrelator()
    registers = Registers(decorr_step=0x0100)
    clip_loud = False
    for _ in range(8):
        clip_loud |= decorrelator.process([word] * REF_FRAME, registers)[1]
    decorrelator = Decorrelator()
    clip_quiet = False
    for _ in range(8):
        clip_quiet |= decorrelator.process([pack(0x5A82, -0x5A82)] * REF_FRAME, registers)[1]
    result = Canceller().run(stimulus.stream([[0] * MIC_FRAME]), stimulus.stream([[word] * REF_FRAME]), registers)
    check('R11 CLIP bit', clip_loud and not clip_quiet and result.status & CLIP == 0,
          f'set by 0.75 - 0.75j over all phases: {clip_loud}, by magnitude 0.99997: {clip_quiet}, '
          f'at phase 0: {bool(result.status & CLIP)}')


# R1 CONVERGENCE

def r1_run(conj_eps):
    refs = stimulus.white_references(stimulus.Source(1), 400, 3277)
    mic_words, ref_words, registers = stimulus.echo(2, refs, Registers())
    result = Canceller(conj_eps=conj_eps).run(mic_words, ref_words, registers)
    mic_frames, _, _ = split_frames(mic_words, MIC_FRAME)
    microphone = np.mean(stimulus.mean_power(mic_frames[-10:]))
    error = np.mean(stimulus.mean_power(result.mic_out[-10:]))
    return decibel(microphone / error), f'microphone {microphone:.2e}, error {error:.2e} over the last 10 frames'


def check_r1():
    fall, detail = r1_run(True)
    check('R1 convergence, 400 frames of white noise, mu = 0.5', fall >= 20,
          f'error {fall:.1f} dB below the microphone (limit 20 dB); {detail}')
    fall, detail = r1_run(False)
    check('R1 negative control, conj left out', fall < 0, f'error {-fall:.1f} dB above the microphone; {detail}')


# FRAMING, CONTROLS AND CLEAR

def check_framing():
    words = [(0, 1)] * 10 + [(1, 2)]
    frames, short, long = split_frames(words, 16)
    short_ok = short and not long and frames == [[1] * 10 + [2] + [0] * 5]
    words = [(0, 3)] * 16 + [(0, 4), (1, 5)] + [(0, 7)] * 15 + [(1, 8)]
    frames, short, long = split_frames(words, 16)
    long_ok = long and not short and frames == [[3] * 16, [7] * 15 + [8]]
    case = gen_cases.case_framing()
    result = Canceller().run(case.mic_words, case.ref_words, case.registers)
    status = MIC_SHORT | MIC_LONG | REF_SHORT | REF_LONG
    check('framing, short and long frames', short_ok and long_ok and result.status == status,
          f'short padded: {short_ok}, long cut and rest dropped: {long_ok}, STATUS {result.status:#04x} in the case')


def check_controls():
    case = gen_cases.case_workload()
    frames = 3
    off = Canceller()
    off_registers = [Registers(ctrl=0x2)] * frames
    result = off.run(case.mic_words[:MIC_FRAME * frames], case.ref_words[:REF_FRAME * frames], off_registers)
    frozen = all(not unit.coef_re.any() and not unit.coef_im.any() for unit in off.slices)
    mic_frames, _, _ = split_frames(case.mic_words[:MIC_FRAME * frames], MIC_FRAME)
    check('ADAPT = 0', frozen and result.mic_out == mic_frames,
          f'coefficients stay zero: {frozen}, errors equal the microphone words: {result.mic_out == mic_frames}')

    decorrelator = Decorrelator()
    ref_frames, _, _ = split_frames(case.ref_words, REF_FRAME)
    decorrelator.process(ref_frames[0], Registers())
    moved = decorrelator.phase[1] == 0x80
    passed = decorrelator.process(ref_frames[1], Registers(ctrl=0x1))[0] == ref_frames[1]
    check('DECORR = 0', moved and passed and decorrelator.phase == [0] * BANDS,
          f'words pass unchanged: {passed}, phases back at 0: {decorrelator.phase == [0] * BANDS}')


def check_clear():
    case = gen_cases.case_workload()
    registers = [Registers(ctrl=0x1)] * len(case.registers)
    fresh = Canceller().run(case.mic_words, case.ref_words, registers)
    canceller = Canceller()
    canceller.run(case.mic_words, case.ref_words, registers)
    canceller.reset()
    after_reset = canceller.run(case.mic_words, case.ref_words, registers)
    canceller.bist_clear()
    after_bist = canceller.run(case.mic_words, case.ref_words, registers)
    same = after_reset.mic_out == fresh.mic_out and after_bist.mic_out == fresh.mic_out
    check('clear after reset and BIST', same, 'a rerun after each clear repeats the first run word for word')


# GENERATED CASES

def check_cases():
    committed = gen_cases.REPOSITORY / 'tests' / 'cases'
    with tempfile.TemporaryDirectory() as folder:
        fresh = Path(folder)
        gen_cases.generate(fresh, gen_cases.ALL_CASES)
        differences = []
        for name in gen_cases.ALL_CASES:
            files = sorted(path.name for path in (fresh / name).iterdir())
            for file_name in files:
                target = committed / name / file_name
                if not target.exists() or not filecmp.cmp(fresh / name / file_name, target, shallow=False):
                    differences.append(f'{name}/{file_name}')
        total = sum(path.stat().st_size for path in fresh.rglob('*') if path.is_file())
    check('tests/cases match the model', not differences,
          f'{len(differences)} files differ' + (f' ({", ".join(differences[:4])})' if differences else '') +
          f', {total / 1e6:.2f} MB in all')


def main():
    parser = argparse.ArgumentParser(description='Check the reference model.')
    parser.add_argument('--skip-cases', action='store_true', help='do not compare tests/cases with the generator')
    arguments = parser.parse_args()

    check_r2()
    check_dcd_float()
    check_r11()
    check_framing()
    check_controls()
    check_clear()
    check_r3()
    check_r1()
    if not arguments.skip_cases:
        check_cases()

    failed = RESULTS.count(False)
    print(f'{len(RESULTS) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
