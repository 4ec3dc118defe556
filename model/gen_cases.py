#!/usr/bin/env python3
"""Write the testbench cases under tests/cases from the reference model.

    python3 model/gen_cases.py [--out DIR] [CASE ...]

Every case is a folder of $readmemh files. Top-level cases hold mic_in, ref_in,
mic_out, ref_out and regs (plus regs_frames where registers change by frame).
Slice cases hold smp_in, err_out and regs for slice 0, and decorr_unit holds
references alone for the decorrelator.
"""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from aec_model import (BANDS, CLIP, MICS, MIC_FRAME, REF_FRAME, SIDES, SLICE_BANDS, Canceller, Decorrelator, Registers,
                       split_frames)
import stimulus

REPOSITORY = Path(__file__).resolve().parent.parent
NOISE = 30                                   # near-end noise, LSBs per part
SPEECH_LEVEL = 4000
LEAD = 48                                    # frames of far-end speech before the reset


@dataclass
class TopCase:
    mic_words: list
    ref_words: list
    registers: list                          # one Registers per frame
    per_frame: bool = False
    notes: dict = field(default_factory=dict)


# STIMULUS HELPERS

def echo_case(seed, refs, registers, lead=0, **path_options):
    return TopCase(*stimulus.echo(seed, refs, registers, lead, NOISE, **path_options))


def speech(seed, frames):
    """Speech-like references with LEAD frames in front of them."""
    return stimulus.coloured_references(stimulus.Source(seed), LEAD + frames, SPEECH_LEVEL)


# CASES

def case_workload():
    return echo_case(101, speech(1, 6), Registers(), lead=LEAD)


def case_converge():
    case = echo_case(102, speech(2, 24), Registers(mu=1), lead=LEAD)
    case.notes['error_power.txt'] = converge_note
    return case


def case_fullscale():
    refs = stimulus.full_scale_references(stimulus.Source(3), 6)
    refs += stimulus.constant_references(2, 0, 0)
    return echo_case(103, refs, Registers(ctrl=0x1))


def case_decorr_sweep():
    refs = stimulus.constant_references(4, 0x6000, -0x6000)
    return echo_case(104, refs, Registers(decorr_step=0x0208))


def case_framing():
    """Normal frames around a short and a long frame on each input."""
    source = stimulus.Source(5)
    refs = speech(5, 7)
    registers = [Registers()] * (len(refs) - LEAD)
    ref_frames = [stimulus.stream([frame]) for frame in refs[LEAD:]]
    ref_frames[4] = ref_frames[4][:41]
    ref_frames[4][-1] = (1, ref_frames[4][-1][1])
    ref_frames[5] = [(0, data) for _, data in ref_frames[5]] + junk(source, 6)
    ref_words = [word for frame in ref_frames for word in frame]

    path = stimulus.echo_path(source)
    playback = refs[:LEAD] + stimulus.playback_of(ref_words, registers)
    mics = stimulus.microphones(source, playback, path, NOISE)[LEAD:]
    mic_frames = [stimulus.stream([frame]) for frame in mics]
    mic_frames[1] = mic_frames[1][:101]
    mic_frames[1][-1] = (1, mic_frames[1][-1][1])
    mic_frames[3] = [(0, data) for _, data in mic_frames[3]] + junk(source, 4)
    mic_words = [word for frame in mic_frames for word in frame]
    return TopCase(mic_words, ref_words, registers)


def case_short_mic():
    """Two full frames, then a microphone frame that ends on its first word."""
    refs = speech(9, 3)
    registers = [Registers()] * (len(refs) - LEAD)
    ref_words = stimulus.stream(refs[LEAD:])

    source = stimulus.Source(9)
    path = stimulus.echo_path(source)
    playback = refs[:LEAD] + stimulus.playback_of(ref_words, registers)
    mics = stimulus.microphones(source, playback, path, NOISE)[LEAD:]
    mic_frames = [stimulus.stream([frame]) for frame in mics]
    mic_frames[2] = [(1, mic_frames[2][0][1])]
    mic_words = [word for frame in mic_frames for word in frame]
    return TopCase(mic_words, ref_words, registers)


def junk(source, count):
    """Words past a long frame's 256th (64th), discarded up to and including the one with last."""
    words = [(0, stimulus.word(*source.complex_normal(8000))) for _ in range(count)]
    words[-1] = (1, words[-1][1])
    return words


def case_regs_change():
    registers = [Registers(),
                 Registers(mu=3),
                 Registers(mu=3, delta=0x0020_0000),
                 Registers(mu=8, delta=0),
                 Registers(mu=2, delta=0x1FFF_FFFF),
                 Registers(mu=1, delta=0x0000_4000)]
    case = echo_case(106, speech(6, len(registers)), registers, lead=LEAD)
    case.per_frame = True
    return case


def case_adapt_off():
    return echo_case(107, speech(7, 6), Registers(ctrl=0x2), lead=LEAD)


def case_decorr_off():
    return echo_case(108, speech(8, 6), Registers(ctrl=0x1), lead=LEAD)


def case_rounding():
    """Echo estimates that sit exactly on the half-LSB boundary of the error, which rounds up.

    Frame 0 has small microphone signals against loud references, so the first update leaves one
    nonzero tap (tap 0) in every coefficient set with few trailing zero bits. In frame 1 the
    references of each band are chosen so that, for one microphone, the left and right products
    of tap 0 sum to exactly 2^27 modulo 2^28, one of them with every low bit set that its
    coefficient can reach. A lost low bit in the sum then moves that error down by one LSB.
    """
    source = stimulus.Source(109)
    registers = Registers(ctrl=0x1)
    mics = [[stimulus.word(*source.complex_normal(100)) for _ in range(MICS * BANDS)],
            [stimulus.word(*source.complex_normal(6000)) for _ in range(MICS * BANDS)]]
    refs = [[stimulus.word(*source.complex_normal(20000)) for _ in range(SIDES * BANDS)]]

    canceller = Canceller()
    canceller.process_frame(mics[0], refs[0], registers)
    frame = []
    for band in range(BANDS):
        unit = canceller.slices[band // SLICE_BANDS]
        local = band % SLICE_BANDS
        imaginary = bool(band & 2)
        full_left = not band & 1
        best = None
        for mic in range(MICS):
            h = [(int(unit.coef_re[local, mic, side, 0]), int(unit.coef_im[local, mic, side, 0])) for side in range(SIDES)]
            zeros = max(trailing_zeros(*side_h) for side_h in h)
            if best is None or zeros < best[0]:
                best = (zeros, h)
        zeros, h = best
        if zeros > 6:
            raise SystemExit(f'rounding case: every coefficient of band {band} has more than 6 trailing zeros')
        low = (1 << 27) - (1 << zeros)
        targets = (low, 1 << zeros) if full_left else (1 << zeros, low)
        frame += [stimulus.word(*tie_reference(h[side], targets[side], imaginary, source)) for side in range(SIDES)]
    refs.append(frame)
    return TopCase(stimulus.stream(mics), stimulus.stream(refs), [registers] * len(mics))


def trailing_zeros(*values):
    combined = 0
    for value in values:
        combined |= value
    return (combined & -combined).bit_length() - 1 if combined else 64


def tie_reference(h, target, imaginary, source):
    """A 16-bit x with Re(conj(h) x), or Im, equal to target modulo 2^28."""
    h_re, h_im = h
    # Re(conj(h) x) = h_re x_re + h_im x_im and Im(conj(h) x) = h_re x_im - h_im x_re
    first, second = (-h_im, h_re) if imaginary else (h_re, h_im)
    zeros = trailing_zeros(first, second)
    modulus = 1 << (28 - zeros)
    first >>= zeros
    second >>= zeros
    target >>= zeros
    swap = second % 2 == 0
    if swap:
        first, second = second, first
    inverse = pow(second, -1, modulus)
    candidates = np.arange(-(1 << 15), 1 << 15, dtype=np.int64)
    other = ((target - first * candidates) % modulus * inverse) % modulus
    other = np.where(other >= modulus // 2, other - modulus, other)
    found = np.nonzero(np.abs(other) < (1 << 15) - 1)[0]
    pick = found[source.random.randrange(found.size)]
    pair = (int(candidates[pick]), int(other[pick]))
    return pair[::-1] if swap else pair


TOP_CASES = {
    'workload': case_workload,
    'converge': case_converge,
    'fullscale': case_fullscale,
    'decorr_sweep': case_decorr_sweep,
    'framing': case_framing,
    'short_mic': case_short_mic,
    'regs_change': case_regs_change,
    'adapt_off': case_adapt_off,
    'decorr_off': case_decorr_off,
    'rounding': case_rounding,
}

SLICE_CASES = {
    'slice_default': 'workload',
    'slice_adapt_off': 'adapt_off',
}


# NOTES

def converge_note(name, case, result):
    mic_frames, _, _ = split_frames(case.mic_words, MIC_FRAME)
    mic_power = stimulus.mean_power(mic_frames)
    error_power = stimulus.mean_power(result.mic_out)
    lines = [f'generated by model/gen_cases.py {name}',
             '',
             'Error power per frame, mean |e|^2 over all bands and microphones (full scale 1).',
             '',
             'frame  microphone dB  error dB  fall dB']
    for frame, (mic, error) in enumerate(zip(mic_power, error_power)):
        lines.append(f'{frame:5d}  {decibel(mic):13.1f}  {decibel(error):8.1f}  {decibel(mic / error):7.1f}')
    return '\n'.join(lines) + '\n'


def decibel(value):
    return 10 * math.log10(value) if value > 0 else -math.inf


# WRITERS

def write_hex(path, name, words, digits, comment=None):
    with open(path, 'w') as out:
        out.write(f'// generated by model/gen_cases.py {name}\n')
        if comment:
            out.write(f'// {comment}\n')
        for word in words:
            out.write(f'{word:0{digits}x}\n')


def stream_entries(words):
    return [(last << 32) | data for last, data in words]


def write_top(folder, name, case):
    result = Canceller().run(case.mic_words, case.ref_words, case.registers)
    mic_frames, _, _ = split_frames(case.mic_words, MIC_FRAME)
    ref_frames, _, _ = split_frames(case.ref_words, REF_FRAME)
    first = case.registers[0]
    regs = first.words() + [len(mic_frames), len(ref_frames), result.status & 0x3F]

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / 'mic_in.hex', name, stream_entries(case.mic_words), 9)
    write_hex(folder / 'ref_in.hex', name, stream_entries(case.ref_words), 9)
    write_hex(folder / 'mic_out.hex', name, [word for frame in result.mic_out for word in frame], 8)
    write_hex(folder / 'ref_out.hex', name, [word for frame in result.ref_out for word in frame], 8)
    write_hex(folder / 'regs.hex', name, regs, 8)
    if case.per_frame:
        write_hex(folder / 'regs_frames.hex', name, [word for item in case.registers for word in item.words()], 8)
    for file_name, writer in case.notes.items():
        (folder / file_name).write_text(writer(name, case, result))
    return result


def smp_word(ref, band, chan, keep, data):
    return (ref << 38) | (band << 36) | (chan << 33) | (keep << 32) | data


def write_slice(folder, name, case, result):
    """Slice 0's spine words: each frame's references and microphones alternate, then the rest of the microphones."""
    mic_frames, _, _ = split_frames(case.mic_words, MIC_FRAME)
    words = []
    errors = []
    for mic_frame, playback, output in zip(mic_frames, result.ref_out, result.mic_out):
        refs = [smp_word(1, band, side, 0, playback[SIDES * band + side])
                for band in range(SLICE_BANDS) for side in range(SIDES)]
        mics = [smp_word(0, band, mic, 1, mic_frame[MICS * band + mic])
                for band in range(SLICE_BANDS) for mic in range(MICS)]
        for index, mic in enumerate(mics):
            if index < len(refs):
                words.append(refs[index])
            words.append(mic)
        errors += output[:SLICE_BANDS * MICS]
    first = case.registers[0]
    regs = first.words() + [len(result.mic_out), len(result.ref_out), 0]

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / 'smp_in.hex', name, words, 10)
    write_hex(folder / 'err_out.hex', name, errors, 8)
    write_hex(folder / 'regs.hex', name, regs, 8)


def write_decorr_unit(folder, name):
    """References alone for a unit test of the decorrelator: 0.75 - 0.75j at all 256 table phases.

    With this step the left (+theta) and right (-theta) rotations of 18 frames together reach all 256 phases.
    """
    registers = Registers(decorr_step=0x13CD)
    frames = stimulus.constant_references(18, 0x6000, -0x6000)
    decorrelator = Decorrelator()
    playback = []
    clipped = False
    for frame in frames:
        words, clip = decorrelator.process(frame, registers)
        playback += words
        clipped |= clip
    ref_words = stimulus.stream(frames)
    regs = registers.words() + [0, len(frames), CLIP if clipped else 0]

    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / 'ref_in.hex', name, stream_entries(ref_words), 9)
    write_hex(folder / 'ref_out.hex', name, playback, 8)
    write_hex(folder / 'regs.hex', name, regs, 8)


def generate(out, names):
    sizes = {}
    results = {}
    cases = {}
    for name in names:
        if name in TOP_CASES:
            cases[name] = TOP_CASES[name]()
            results[name] = write_top(out / name, name, cases[name])
        elif name in SLICE_CASES:
            source = SLICE_CASES[name]
            if source not in cases:
                cases[source] = TOP_CASES[source]()
                results[source] = Canceller().run(cases[source].mic_words, cases[source].ref_words,
                                                  cases[source].registers)
            write_slice(out / name, name, cases[source], results[source])
        elif name == 'decorr_unit':
            write_decorr_unit(out / name, name)
        else:
            raise SystemExit(f'unknown case {name}')
        sizes[name] = sum(path.stat().st_size for path in (out / name).iterdir())
    return sizes


ALL_CASES = list(TOP_CASES) + list(SLICE_CASES) + ['decorr_unit']


def main():
    parser = argparse.ArgumentParser(description='Write the testbench cases from the reference model.')
    parser.add_argument('--out', type=Path, default=REPOSITORY / 'tests' / 'cases')
    parser.add_argument('cases', nargs='*', default=ALL_CASES)
    arguments = parser.parse_args()
    sizes = generate(arguments.out, arguments.cases)
    for name, size in sizes.items():
        print(f'{name:16s} {size:9d} bytes')
    print(f'{"total":16s} {sum(sizes.values()):9d} bytes')


if __name__ == '__main__':
    sys.exit(main())
