#!/usr/bin/env python3
"""Self-checking tests of the reference model, the schedule and the committed vectors."""

import copy
import math
import os
import sys
import time
import traceback
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import schedule  # noqa: E402
from islay_model import (BEATS, BITREV, HALF, LFSR_MASK, LFSR_SEED, MODES, SIZE,  # noqa: E402
                         TWIDDLE_IM, TWIDDLE_RE, IslayModel, beats_to_frame, command_limit,
                         frame_to_beats, lfsr_sequence, lfsr_step, round_even, round_half_up,
                         twiddle_index, unity_gains)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# Floating-point version of the same algorithm: ROM twiddles, stage outputs clipped to
# the 16-bit range, no rounding.

ROM = (TWIDDLE_RE + 1j * TWIDDLE_IM) / 16384


def float_stage(values, stage, inverse):
    line = values if stage < 6 else values.T
    twiddle = ROM[twiddle_index(stage % 6)]
    a = line[:, :HALF]
    b = line[:, HALF:]
    out = np.empty_like(line)
    if inverse:
        out[:, 0::2] = a + b
        out[:, 1::2] = (a - b) * np.conj(twiddle)
    else:
        out[:, 0::2] = (a + b) / 2
        out[:, 1::2] = (a - b) * twiddle / 2
    out = np.clip(out.real, -32768, 32767) + 1j * np.clip(out.imag, -32768, 32767)
    return out if stage < 6 else out.T


def place_float(p):
    fa = np.zeros((SIZE, SIZE), dtype=complex)
    fa[:, :HALF] = p
    fa[((SIZE - np.arange(SIZE)) % SIZE)[:, None], (SIZE - np.arange(1, HALF))[None, :]] = \
        np.conj(p[:, 1:])
    fa[:, HALF] = 0
    return fa


def float_frame_unity(samples):
    values = np.asarray(samples, dtype=complex)
    for stage in range(12):
        values = float_stage(values, stage, False)
    values = place_float(values[np.ix_(BITREV, BITREV[:HALF])])
    for stage in range(12):
        values = float_stage(values, stage, True)
    return values.real[np.ix_(BITREV, BITREV)]


def natural_spectrum(fb):
    return (fb[0] + 1j * fb[1])[np.ix_(BITREV, BITREV)]


def half_plane(fb):
    rows = BITREV[:, None]
    columns = BITREV[None, :HALF]
    return fb[0][rows, columns].astype(float) + 1j * fb[1][rows, columns]


def without_nyquist(samples):
    sign = (-1.0) ** np.arange(SIZE)
    return samples - sign[None, :] * (samples * sign[None, :]).mean(axis=1, keepdims=True)


def unity_model(**options):
    model = IslayModel(**options)
    model.load_gains(unity_gains())
    return model


# Arithmetic

@test
def rounding_helpers():
    values = np.arange(-70000, 70001, 7, dtype=np.int64)
    values = np.concatenate([values, np.array([-3, -2, -1, 1, 2, 3, 16384 * 3, -16384 * 3,
                                               8192, -8192, 24576, -24576], dtype=np.int64)])
    for shift in (1, 14, 15):
        expected = np.array([round(Fraction(int(v), 1 << shift)) for v in values])
        check(np.array_equal(round_even(values, shift), expected),
              f"round_even differs from ties-to-even at shift {shift}")
        expected = np.array([math.floor(Fraction(int(v), 1 << shift) + Fraction(1, 2))
                             for v in values])
        check(np.array_equal(round_half_up(values, shift), expected),
              f"round_half_up wrong at shift {shift}")
    check(TWIDDLE_RE[0] == 16384 and TWIDDLE_IM[0] == 0, "W^0")
    check(TWIDDLE_RE[16] == 0 and TWIDDLE_IM[16] == -16384, "W^16")
    check(TWIDDLE_RE[8] == 11585 and TWIDDLE_IM[8] == -11585, "W^8")
    return [f"{len(values)} values at shifts 1, 14, 15 against exact rational rounding"]


@test
def lfsr_maximal_length():
    # The step is linear over GF(2); its matrix must have order 2^32 - 1 exactly.
    columns = [lfsr_step(1 << bit) for bit in range(32)]

    def apply(matrix, vector):
        result = 0
        bit = 0
        while vector:
            if vector & 1:
                result ^= matrix[bit]
            vector >>= 1
            bit += 1
        return result

    def power(matrix, exponent):
        result = [1 << bit for bit in range(32)]
        base = matrix
        while exponent:
            if exponent & 1:
                result = [apply(base, column) for column in result]
            base = [apply(base, column) for column in base]
            exponent >>= 1
        return result

    identity = [1 << bit for bit in range(32)]
    period = (1 << 32) - 1
    check(power(columns, period) == identity, "step matrix does not have period 2^32 - 1")
    for factor in (3, 5, 17, 257, 65537):
        check(power(columns, period // factor) != identity,
              f"period divides (2^32 - 1) / {factor}")

    model = unity_model()
    samples = np.zeros((SIZE, SIZE), dtype=np.int64)
    model.forward(samples)
    check(model.lfsr == LFSR_SEED, "LFSR stepped outside the predictor")
    model.run_frame(samples)
    _, expected = lfsr_sequence(LFSR_SEED, 4 * MODES)
    check(model.lfsr == expected, "LFSR did not step 8,192 times in one frame")
    return [f"mask 0x{LFSR_MASK:08X}: order 2^32 - 1, none of the five maximal divisors",
            "8,192 steps per frame, none in the transforms"]


# Transforms

@test
def forward_transform():
    generator = np.random.default_rng(101)
    errors = []
    for _ in range(4):
        samples = generator.integers(-32768, 32768, (SIZE, SIZE))
        model = IslayModel()
        fb = model.forward(samples)
        check(model.forward_events == 0, "random frame saturated in the forward transform")
        errors.append(natural_spectrum(fb) - np.fft.fft2(samples) / 4096)
    errors = np.array(errors)
    components = np.concatenate([errors.real.ravel(), errors.imag.ravel()])
    rms = float(np.sqrt(np.mean(components ** 2)))
    worst = float(np.abs(components).max())

    # Each stage halves the error it inherits and adds a rounding of variance 1/12, so
    # the variance settles near 2/12 per component (0.41 LSB rms).
    check(rms <= 0.6, f"forward rms error {rms:.3f} LSB above 0.6")
    check(worst <= 3.0, f"forward worst error {worst:.3f} LSB above 3")
    return [f"4 random full-scale frames: rms {rms:.3f} LSB per component "
            f"(estimate 0.41, limit 0.6), worst {worst:.3f} LSB (limit 3)"]


@test
def round_trip_unity():
    generator = np.random.default_rng(202)
    model = unity_model()
    total = []
    inverse_only = []
    pair_error = 0.0
    for _ in range(8):
        samples = generator.integers(-16384, 16384, (SIZE, SIZE))
        fb = model.forward(samples)
        fa = model.predict(*fb)
        final = model.inverse(*fa)
        out = model.output_samples(final[0])
        check(model.forward_events == 0 and model.inverse_events == 0,
              "half-scale frame saturated")

        # The expected frame is the input without its Nyquist column. Column 0 of the
        # spectrum holds conjugate pairs up to the forward rounding, and the real part
        # takes their mean, so nothing else changes.
        total.append(out - without_nyquist(samples))
        spectrum = fa[0] + 1j * fa[1]
        check(not spectrum[:, HALF].any(), "Nyquist column not zero")
        column = spectrum[:, 0]
        partner = np.conj(column[(-np.arange(SIZE)) % SIZE])
        pair_error = max(pair_error, float(np.abs(column - partner).max()))
        inverse_only.append(out - (np.fft.ifft2(spectrum) * 4096).real)
    total = np.array(total)
    inverse_only = np.array(inverse_only)
    rms = float(np.sqrt(np.mean(total ** 2)))
    worst = float(np.abs(total).max())
    mean = float(total.mean())
    inverse_rms = float(np.sqrt(np.mean(inverse_only ** 2)))

    # The forward result carries about 0.64 LSB rms of complex error per bin, and the
    # unscaled inverse sums 4,096 bins, so about sqrt(4096 * 0.41) = 41 LSB is expected.
    check(rms <= 50, f"round-trip rms {rms:.1f} LSB above 50")
    check(worst <= 300, f"round-trip worst {worst:.0f} LSB above 300")
    check(abs(mean) <= 1, f"round-trip mean {mean:.2f} LSB")
    check(inverse_rms <= 20, f"inverse rounding rms {inverse_rms:.1f} LSB above 20")
    check(pair_error <= 4, f"column-0 pairs differ by {pair_error:.1f} LSB from conjugates")

    full = np.random.default_rng(203).integers(-32768, 32768, (SIZE, SIZE))
    beyond = int(np.count_nonzero(np.abs(without_nyquist(full)) > 32767))
    model = unity_model()
    model.run_frame(full)
    return [f"8 half-scale frames against input minus Nyquist column: rms {rms:.1f} LSB "
            f"(estimate 41, limit 50), worst {worst:.0f} (limit 300), mean {mean:.2f}",
            f"inverse rounding alone: rms {inverse_rms:.1f} LSB (limit 20)",
            f"column-0 pairs within {pair_error:.1f} LSB of conjugates",
            f"one full-scale frame: {beyond} samples of input minus Nyquist column lie "
            f"outside 16 bits, {model.inverse_events} inverse saturation events"]


@test
def rounding_bias():
    frames = 256

    def mean_error(rounding, count):
        generator = np.random.default_rng(303)
        model = unity_model(rounding=rounding)
        total = np.zeros((SIZE, SIZE))
        squares = np.zeros((SIZE, SIZE))
        for _ in range(count):
            samples = generator.integers(-32768, 32768, (SIZE, SIZE))
            error = model.run_frame(samples) - float_frame_unity(samples)
            total += error
            squares += error ** 2
        mean = total / count
        spread = np.sqrt(np.maximum(squares / count - mean ** 2, 1e-12))
        return mean, spread / math.sqrt(count)

    mean, standard_error = mean_error("even", frames)
    grand = float(mean.mean())
    worst = np.unravel_index(np.abs(mean).argmax(), mean.shape)
    score = float(np.abs(mean / standard_error).max())
    check(abs(grand) <= 0.1, f"grand mean error {grand:.3f} LSB above 0.1")
    check(score <= 5, f"a sample mean lies {score:.1f} standard errors from zero")

    half_up, _ = mean_error("half_up", 16)
    half_up_grand = float(half_up.mean())
    check(half_up_grand > 1 and half_up[0, 0] > 100,
          "round-half-up does not show the bias that the case describes")
    return [f"half to even, {frames} full-scale frames: grand mean {grand:+.3f} LSB (limit 0.1), "
            f"worst sample {tuple(int(i) for i in worst)} at {mean[worst]:+.2f} LSB, "
            f"largest |mean| / standard error {score:.2f} (limit 5), "
            f"median standard error {float(np.median(standard_error)):.2f} LSB",
            f"half up, 16 frames: grand mean {half_up_grand:+.2f} LSB, sample (0, 0) "
            f"{half_up[0, 0]:+.0f} LSB, worst {float(np.abs(half_up).max()):.0f} LSB"]


@test
def dither_convergence():
    frames = 224
    tail = 32
    samples = np.random.default_rng(404).integers(-17320, 17321, (SIZE, SIZE))
    table = np.zeros((MODES, 8), dtype=np.int64)
    table[:, 0] = 1024
    table[:, 4] = 16384

    def track(update):
        model = IslayModel(update=update)
        model.load_gains(table)
        reference = np.zeros((2, SIZE, HALF))
        history = []
        for _ in range(frames):
            fb = model.forward(samples)
            y = half_plane(fb)
            model.predict(*fb)
            target = np.array([y.real, y.imag])
            reference = reference + (target - reference) / 16
            history.append((model.state1.copy(), reference.copy(), np.sign(target)))
        return history

    def figures(history, index):
        state, reference, sign = history[index]
        difference = state - reference
        return (float(np.abs(difference).max()), float(((reference - state) * sign).mean()))

    # A dithered state moves by one LSB with probability |e|/16 and stops only at e = 0,
    # so it reaches the floating-point value. Rounding e/16 to nearest stops anywhere in
    # the dead band of +-8 LSB.
    dithered = track("dither")
    nearest = track("nearest")
    window = range(frames - tail, frames)
    worst_tail = max(figures(dithered, index)[0] for index in window)
    lag_dithered = float(np.mean([figures(dithered, index)[1] for index in window]))
    lag_tail = float(np.mean([figures(nearest, index)[1] for index in window]))
    state, reference, _ = dithered[-1]
    settled = int(np.count_nonzero(state == np.round(reference)))
    stalled = all(np.array_equal(nearest[index][0], nearest[-1][0]) for index in window)
    check(worst_tail <= 1.0, f"dithered state {worst_tail:.2f} LSB from the float filter")
    check(abs(lag_dithered) <= 0.05, f"dithered states lag by {lag_dithered:.3f} LSB")
    check(lag_tail >= 4.0 and stalled, "rounding to nearest does not stall as expected")

    lines = [f"frame {count:3d}: dithered worst {figures(dithered, count - 1)[0]:6.3f} "
             f"lag {figures(dithered, count - 1)[1]:+.3f}, nearest worst "
             f"{figures(nearest, count - 1)[0]:6.3f} lag {figures(nearest, count - 1)[1]:+.3f}"
             for count in (32, 64, 128, 192, frames)]
    lines.append(f"input rms {float(np.sqrt(np.mean(samples ** 2.0))):.0f} LSB; last {tail} "
                 f"frames: dithered worst {worst_tail:.3f} LSB (limit 1), lag "
                 f"{lag_dithered:+.4f} LSB (limit 0.05), {settled} of {state.size} components "
                 f"equal to the rounded float state; nearest lag {lag_tail:.2f} LSB "
                 f"(limit >= 4) with states unchanged")
    return lines


@test
def column_zero_pairs():
    samples = gen_cases.wave(8000, 5, 0, 0.3)
    outputs = []
    for first, second in ((12288, 4096), (4096, 12288)):
        table = unity_gains()
        table[5 * 32, 0] = first
        table[59 * 32, 0] = second
        model = IslayModel()
        model.load_gains(table)
        fb = model.forward(samples)
        y = half_plane(fb)
        fa = model.predict(*fb)
        out = model.output_samples(model.inverse(*fa)[0])
        prediction = fa[0] + 1j * fa[1]
        check(abs(prediction[5, 0] - y[5, 0] * first / 16384) <= 1, "mode (5, 0) gain")
        check(abs(prediction[59, 0] - y[59, 0] * second / 16384) <= 1, "mode (59, 0) gain")
        outputs.append(out)
    worst = float(np.abs(outputs[0] - samples / 2).max())
    swapped = float(np.abs(outputs[0] - outputs[1]).max())
    check(worst <= 3, f"output {worst:.1f} LSB from half the input")
    check(swapped <= 2, f"swapping the pair's gains changes the output by {swapped:.0f} LSB")
    return [f"K1 0.75 on (5, 0) and 0.25 on (59, 0): output within {worst:.1f} LSB of 0.5 x "
            f"(limit 3); gains swapped: within {swapped:.0f} LSB (limit 2)"]


@test
def single_mode_frames():
    lines = []
    for name, samples, modes in (("tilt", gen_cases.wave(10000, 0, 1), ((0, 1), (0, 63))),
                                 ("diagonal", gen_cases.wave(10000, 1, 1), ((1, 1), (63, 63)))):
        model = unity_model()
        fb = model.forward(samples)
        magnitude = np.abs(fb[0] + 1j * fb[1])
        for u, v in modes:
            check(abs(magnitude[BITREV[u], BITREV[v]] - 5000) <= 2,
                  f"{name}: mode ({u}, {v}) not at ({BITREV[u]}, {BITREV[v]})")
            magnitude[BITREV[u], BITREV[v]] = 0
        leakage = float(magnitude.max())
        out = model.output_samples(model.inverse(*model.predict(*fb))[0])
        worst = float(np.abs(out - samples).max())
        check(leakage <= 2, f"{name}: {leakage:.1f} LSB outside the mode")
        check(worst <= 6, f"{name}: output {worst:.0f} LSB from the input")
        check(model.forward_events + model.inverse_events == 0, f"{name}: saturated")
        positions = ", ".join(f"({BITREV[u]}, {BITREV[v]})" for u, v in modes)
        lines.append(f"{name}: energy at physical {positions}, other bins below {leakage:.1f} "
                     f"LSB, output within {worst:.0f} LSB of the input (limit 6)")
    return lines


@test
def saturation_edges():
    frames = {
        "clipped tip": gen_cases.clipped_tip(),
        "clipped tilt": gen_cases.clipped_tilt(),
        "every sample 32767": gen_cases.full_scale(),
        "random full scale": np.random.default_rng(505).integers(-32768, 32768, (SIZE, SIZE)),
    }
    lines = []
    for name, samples in frames.items():
        clipped = unity_model()
        wrapped = unity_model(saturate=False)
        out = clipped.run_frame(samples)
        wrapped_out = wrapped.run_frame(samples)
        expected = without_nyquist(samples)
        error = float(np.abs(out - np.clip(expected, -32768, 32767)).max())
        wrapped_error = float(np.abs(wrapped_out - np.clip(expected, -32768, 32767)).max())
        events = clipped.forward_events + clipped.inverse_events
        check(clipped.saturation_count == events, "saturation counter")
        if name == "every sample 32767":
            # Sums of equal samples halve back to 32767 and every difference is zero.
            check(events == 0 and np.array_equal(out, samples), f"{name}: not exact")
        elif name == "random full scale":
            check(events > 0, f"{name}: no saturation")
            check(error <= 300, f"{name}: output {error:.0f} LSB from the clipped expectation")
        else:
            check(clipped.forward_events > 0, f"{name}: no forward saturation")
            check(error <= 10, f"{name}: output {error:.0f} LSB from the input")
            check(wrapped_error > 30000, f"{name}: wrapping does not show the fault")
        lines.append(f"{name}: forward {clipped.forward_events}, inverse "
                     f"{clipped.inverse_events} events; worst error {error:.0f} LSB "
                     f"saturating, {wrapped_error:.0f} LSB wrapping")
    return lines


# Command limit

def limit_by_magnitude(sample, limit):
    """One sample through the magnitude compare {m, x[15]} > {LIMIT, 0}, bit by bit."""
    bits = sample & 0xFFFF
    sign = bits >> 15
    magnitude = (~bits & 0x7FFF) if sign else (bits & 0x7FFF)
    if (magnitude << 1) | sign > limit << 1:
        return (-limit if sign else limit), True
    return sample, False


def frame_of(values):
    """A frame whose first samples are the given values and the rest zero."""
    samples = np.zeros(SIZE * SIZE, dtype=np.int64)
    samples[:len(values)] = values
    return samples.reshape(SIZE, SIZE)


@test
def command_limit_samples():
    # sample examples of the interface description at LIMIT 1,000
    value = 0x800003E8
    examples = ((5000, 1000), (1001, 1000), (1000, 1000), (-1000, -1000), (-1001, -1000),
                (-32768, -1000))
    out, beats = command_limit(frame_of([x for x, _ in examples]), value)
    check(out.ravel()[:6].tolist() == [y for _, y in examples], "LIMIT 1,000 examples")
    check(beats == 2, f"LIMIT 1,000 examples give {beats} limited beats, expected 2")
    beat = frame_to_beats(frame_of([5000, -1000, 1001, -32768]))[0]
    check(beat == 0x8000_03E9_FC18_1388, "example beat packing")
    out, beats = command_limit(frame_of([5000, -1000, 1001, -32768]), value)
    check(frame_to_beats(out)[0] == 0xFC18_03E8_FC18_03E8 and beats == 1, "example beat")

    # edge examples: (LIMIT, sample in, sample out, changed)
    edges = ((0, 0, 0, False), (0, -1, 0, True), (0, -32768, 0, True), (100, 100, 100, False),
             (100, -100, -100, False), (100, -101, -100, True), (0x7FFF, 32767, 32767, False),
             (0x7FFF, -32767, -32767, False), (0x7FFF, -32768, -32767, True))
    for limit, sample, leaves, changed in edges:
        out, beats = command_limit(frame_of([sample]), 0x80000000 | limit)
        check(out.ravel()[0] == leaves and beats == int(changed), f"LIMIT {limit}, sample {sample}")

    # register examples: write data, read back, samples -32768, -32767, 32767, 100, 101
    samples = frame_of([-32768, -32767, 32767, 100, 101])
    registers = ((0x800003E8, 0x800003E8, [-1000, -1000, 1000, 100, 101]),
                 (0xFFFFFFFF, 0x80007FFF, [-32767, -32767, 32767, 100, 101]),
                 (0x80000000, 0x80000000, [0, 0, 0, 0, 0]),
                 (0x7FFF8000, 0x00000000, [-32768, -32767, 32767, 100, 101]),
                 (0x00010064, 0x00000064, [-32768, -32767, 32767, 100, 101]))
    for written, read, expected in registers:
        model = IslayModel()
        model.write_cmd_limit(written)
        check(model.cmd_limit == read, f"0x{written:08X} reads back 0x{model.cmd_limit:08X}")
        out, _ = command_limit(samples, model.cmd_limit)
        check(out.ravel()[:5].tolist() == expected, f"0x{written:08X} limits wrongly")

    # every 16-bit sample against the magnitude compare, at limits around each power of two
    every = np.arange(-32768, 32768, dtype=np.int64)
    limits = sorted({0, 1, 2, 100, 0x7FFE, 0x7FFF} | {(1 << k) + d for k in range(1, 15)
                                                 for d in (-1, 0, 1)})
    for limit in limits:
        near = [x for x in (-32768, -limit - 1, -limit, limit, limit + 1) if -32768 <= x <= 32767]
        probes = every[::97].tolist() + near
        reference = [limit_by_magnitude(x, limit) for x in probes]
        check([y for y, _ in reference] == np.clip(probes, -limit, limit).tolist(),
              f"LIMIT {limit} differs from the magnitude compare")
        check([changed for _, changed in reference] == [abs(x) > limit for x in probes],
              f"LIMIT {limit}: changed samples differ from the magnitude compare")
        for frame in every.reshape(16, SIZE, SIZE):
            limited, beats = command_limit(frame, 0x80000000 | limit)
            check(np.array_equal(limited, np.clip(frame, -limit, limit)), f"LIMIT {limit}")
            changed = (np.abs(frame) > limit).reshape(BEATS, 4).any(axis=1)
            check(beats == int(np.count_nonzero(changed)), f"LIMIT {limit}: limited beat count")
            unlimited, none = command_limit(frame, limit | 0x7FFF0000)
            check(none == 0 and np.array_equal(unlimited, frame), f"LIMIT {limit} without ENABLE")
    out, beats = command_limit(every.reshape(16, SIZE, SIZE)[0], 0x80007FFF)
    check(beats == 1 and out.ravel()[0] == -32767, "0x7FFF changes only -32768")
    return ["LIMIT 1,000 examples, the example beat, nine edge examples and five register examples",
            f"all 65,536 samples at {len(limits)} limits: clip equals the magnitude compare, "
            "limited beats counted, ENABLE 0 leaves every sample"]


@test
def command_limit_per_frame():
    generator = np.random.default_rng(707)
    table = generator.integers(-8191, 8192, (MODES, 8))
    frames = [generator.integers(-32768, 32768, (SIZE, SIZE)) for _ in range(4)]

    # ENABLE 0 gives the release 1.1 output whatever LIMIT holds
    plain = IslayModel()
    plain.load_gains(table)
    disabled = IslayModel()
    disabled.load_gains(table)
    disabled.write_cmd_limit(0x7FFF0001)
    outputs = []
    for frame in frames:
        expected = plain.run_frame(frame)
        check(np.array_equal(disabled.run_frame(frame), expected), "ENABLE 0 changed a frame")
        check(not disabled.limited, "ENABLE 0 set LIMITED")
        outputs.append(expected)

    # one value per frame, written between frames; LIMITED sticky until a write
    model = IslayModel()
    model.load_gains(table)
    model.write_cmd_limit(0x80000800)
    first = model.run_frame(frames[0])
    check(np.array_equal(first, np.clip(outputs[0], -2048, 2048)), "frame 0 at LIMIT 2,048")
    check(model.limited and model.limited_beats > 0, "LIMITED not set")
    model.write_cmd_limit(0x00000800)
    check(not model.limited, "a write did not clear LIMITED")
    check(np.array_equal(model.run_frame(frames[1]), outputs[1]), "frame 1 with ENABLE 0")
    model.write_cmd_limit(0x80000800)
    model.run_frame(frames[2])
    check(model.limited, "LIMITED not set by frame 2")
    model.write_cmd_limit(0x80000800)
    model.write_cmd_limit(0x00000000)
    model.run_frame(frames[3])
    check(not model.limited, "LIMITED set by a frame without limit")

    # LIMITED survives a frame that the limit leaves alone and the clear after BIST, not reset
    model.write_cmd_limit(0x80000000)
    model.run_frame(frames[0])
    model.write_cmd_limit(0x80000000)
    check(not model.limited, "a write of the same value did not clear LIMITED")
    model.run_frame(frames[0])
    model.load_gains(np.zeros((MODES, 8), dtype=np.int64))
    quiet = model.run_frame(frames[1])
    check(model.limited_beats == 0 and not quiet.any() and model.limited,
          "LIMITED lost in a frame that the limit left alone")
    model.load_gains(table)
    model.write_cmd_limit(0x80001000)
    model.run_frame(frames[1])
    model.clear_after_bist()
    check(model.limited and model.cmd_limit == 0, "the clear after BIST")
    check(not model.run_frame(frames[2]).any(), "commands after BIST not zero")
    model.reset()
    check(not model.limited and model.cmd_limit == 0, "reset")
    return ["ENABLE 0 with LIMIT 1 gives the release 1.1 output on 4 frames with random gains",
            "value per frame, LIMITED set by a limited frame, kept through a frame that the "
            "limit left alone and through the clear after BIST, cleared by every write and by reset"]


def near_miss_bit(sample, limit):
    """Bit k of LIMIT at which the compare {m, x[15]} > {LIMIT, 0} finds the sample just
    under the limit: both agree above bit k, the sample has 0 at bit k where LIMIT has 1, and
    it is larger below (the sign counting as the lowest bit). None if there is no such bit."""
    bits = sample & 0xFFFF
    sign = bits >> 15
    magnitude = (~bits & 0x7FFF) if sign else (bits & 0x7FFF)
    key = (magnitude << 1) | sign
    bound = limit << 1
    if key >= bound:
        return None
    bit = (key ^ bound).bit_length() - 1
    below = (1 << bit) - 1
    return bit - 1 if key & below > bound & below else None


@test
def command_limit_near_misses():
    # A compare that passed the verdict of the lower bits through bit k, where the sample
    # has 0 and LIMIT 1, would limit exactly these samples, so the bench's limited frames
    # need one in every lane at every bit. A sample at -LIMIT leaves unchanged either way and
    # shows only in LIMITED, so it counts only in a frame that the limit leaves alone.
    files = gen_cases.limit_case()

    def frame(tag):
        return beats_to_frame([int(line, 16) for line in files[f"limit/out_{tag}.hex"].split()])

    met = {}
    for index, values in enumerate(gen_cases.LIMIT_VALUES):
        plain = frame(f"{index:02d}").reshape(BEATS, 4)
        for value in values:
            limit = value & 0x7FFF
            tag = f"{index:02d}_{value:08x}"
            quiet = np.array_equal(frame(tag).reshape(BEATS, 4), plain)
            for lane in range(4):
                for sample in set(plain[:, lane].tolist()):
                    bit = near_miss_bit(sample, limit)
                    if bit is None:
                        continue
                    if sample != -limit:
                        kind = "negative" if sample < 0 else "positive"
                    elif quiet:
                        kind = "LIMITED"
                    else:
                        continue
                    met.setdefault((bit, lane, kind), set()).add(tag)
    for bit in range(15):
        kinds = ("LIMITED",) if bit == 0 else ("positive", "negative")
        for lane in range(4):
            for kind in kinds:
                check((bit, lane, kind) in met,
                      f"no {kind} sample just under the limit at LIMIT bit {bit} in lane {lane}")

    # The frame under 0x7F7E meets every set bit of its limit, and its rows stay constant,
    # negated and the same whatever frames the edges run sends before it
    by_tag = {}
    for (bit, _, _), tags in met.items():
        for tag in tags:
            by_tag.setdefault(tag, set()).add(bit)
    under = f"02_{0x80000000 | gen_cases.UNDER_LIMIT:08x}"
    bits = sorted(by_tag.get(under, ()))
    check(bits == [k for k in range(15) if gen_cases.UNDER_LIMIT >> k & 1],
          f"the frame under 0x{gen_cases.UNDER_LIMIT:04X} meets LIMIT bits {bits}")
    rows = frame("02")
    check(all(len(set(row.tolist())) == 1 for row in rows)
          and np.array_equal(rows[HALF:], -rows[:HALF]), "frame 02 rows are not constant and negated")
    cases = gen_cases.build_cases()
    model = IslayModel()
    model.load_gains(unity_gains())
    sequence = [f"edges/in_{index:02d}.hex" for index in range(5)]
    sequence += ["limit/in_00.hex", "limit/in_01.hex", "limit/in_00.hex", "limit/in_02.hex"]
    for path in sequence:
        out = model.run_frame(beats_to_frame([int(line, 16) for line in cases[path].split()]))
    check(np.array_equal(out, rows), "frame 02 depends on the frames before it")
    return ["every LIMIT bit 0 to 14 is met in every lane, from bit 1 at both signs",
            "LIMIT bits met: " + ", ".join(f"out_{tag} {sorted(bits)}"
                                          for tag, bits in sorted(by_tag.items())),
            "frame 02 rows constant and negated, and the same after the edges run's frames"]


# Schedule

def scheduled_frame(lanes, bank_rule="xor", order="alternate"):
    generator = np.random.default_rng(606)
    model = IslayModel()
    model.load_gains(generator.integers(-8191, 8192, (MODES, 8)))
    model.run_frame(generator.integers(-32768, 32768, (SIZE, SIZE)))
    samples = generator.integers(-32768, 32768, (SIZE, SIZE))
    reference = copy.deepcopy(model)
    result = schedule.simulate_frame(samples, model, lanes, bank_rule, order)
    return result, reference.run_frame(samples)


def schedule_figures(result):
    stages = result.figures["stage_cycles"]
    first = result.passes[1].figures
    return [f"LANES {result.figures['lanes']}: stage 0 {stages[0]} cycles (operand delay "
            f"{first['operand_delay']}), other stages {min(stages[1:])}..{max(stages[1:])}, "
            f"predictor {result.figures['predictor_cycles']}, output "
            f"{result.figures['output_cycles']}",
            f"LANES {result.figures['lanes']}: latency estimate "
            f"{result.figures['latency_cycles']} cycles from last input beat to last output beat"]


@test
def schedule_two_lanes():
    result, expected = scheduled_frame(2)
    check(not result.violations, "; ".join(result.violations[:5]))
    check(np.array_equal(result.samples, expected), "scheduled output differs from the model")
    output = result.passes[-2].figures
    check(output["reorder_samples"] <= 32, "reorder buffer above eight beats")
    stage = result.passes[2].figures
    check(stage["reads_per_macro_cycle"] == 1 and stage["writes_per_macro_cycle"] == 1,
          "not one read and one write per macro and cycle")
    check(result.figures["latency_cycles"] <= 60000, "latency above 60,000 cycles")
    return schedule_figures(result) + [
        f"one read and one write per macro and cycle, skid {stage['skid_words']} word, "
        f"output reorder {output['reorder_samples'] // 4} beats, output delay "
        f"{output['output_delay']} cycles"]


@test
def schedule_one_lane():
    result, expected = scheduled_frame(1)
    check(not result.violations, "; ".join(result.violations[:5]))
    check(np.array_equal(result.samples, expected), "scheduled output differs from the model")
    stage = result.passes[2].figures
    check(stage["reads_per_macro_cycle"] == 0.5 and stage["writes_per_macro_cycle"] == 0.5,
          "not half a read and half a write per macro and cycle")
    latency = result.figures["latency_cycles"]
    check(latency <= 60000, f"latency {latency} above 60,000 cycles")
    return schedule_figures(result) + [f"margin {60000 - latency} cycles to the 60,000 limit"]


@test
def schedule_rejects_broken_map():
    result, _ = scheduled_frame(2, bank_rule="column")
    conflicts = [v for v in result.violations if "2 reads" in v]
    check(conflicts, "bank = c[5] passed the port check")
    linear, _ = scheduled_frame(2, order="linear")
    skid = [v for v in linear.violations if "skid" in v]
    check(skid, "natural pair order passed the write-port check")

    # Start every pass ten cycles before the previous one has written its last word
    gap = schedule.STAGE_GAP
    schedule.STAGE_GAP = -10
    try:
        early, _ = scheduled_frame(2)
    finally:
        schedule.STAGE_GAP = gap
    overlap = [v for v in early.violations if "read and written" in v]
    order = [v for v in early.violations if "before" in v]
    check(overlap and order, "overlapping stages passed the timeline check")
    return [f"bank = c[5]: {len(result.violations)} violations, first: {conflicts[0]}",
            f"natural pair order: {len(linear.violations)} violations, first: {skid[0]}",
            f"stages overlapping by ten cycles: {overlap[0]}; {order[0]}"]


@test
def schedule_unflipped_pair_order():
    # Taking the pair bit straight from t[0] repeats the written bank where r[5] (c[5])
    # changes, so the one-word skid overflows once per stage with two lanes.
    result, expected = scheduled_frame(2, order="unflipped")
    check(np.array_equal(result.samples, expected), "scheduled output differs from the model")
    check(result.violations and all("2 words wait" in v for v in result.violations),
          "the literal pair order does not show the skid overflow")
    single, _ = scheduled_frame(1, order="unflipped")
    check(not single.violations, "; ".join(single.violations[:3]))
    return [f"c = 2*{{t[0], t[3:1]}} with two lanes: {len(result.violations)} stages need a "
            f"second skid word; one lane passes",
            "c = 2*{t[0]^r[5], t[3:1]} (column stages r[4] = t[0]^c[5]) passes"]


# Vectors

def read_tree(directory):
    files = {}
    for root, _, names in os.walk(directory):
        for name in names:
            path = os.path.join(root, name)
            with open(path, newline="") as handle:
                files[os.path.relpath(path, directory).replace(os.sep, "/")] = handle.read()
    return files


def compare_trees(expected, found):
    problems = [f"missing {path}" for path in sorted(set(expected) - set(found))]
    problems += [f"not generated: {path}" for path in sorted(set(found) - set(expected))]
    problems += [f"differs: {path}" for path in sorted(set(expected) & set(found))
                 if expected[path] != found[path]]
    return problems


@test
def committed_cases_current():
    expected = gen_cases.build_cases()
    directory = gen_cases.DEFAULT_OUT
    check(os.path.isdir(directory), f"{directory} missing")
    found = read_tree(directory)
    problems = compare_trees(expected, found)
    check(not problems, "; ".join(problems[:5]) + " (run python3 model/gen_cases.py)")

    stale = dict(found)
    path = "smoke/out_00.hex"
    stale[path] = stale[path].replace(stale[path][:16], "0" * 15 + "1", 1)
    check(compare_trees(expected, stale) == [f"differs: {path}"], "a stale file went unnoticed")
    size = sum(len(text) for text in found.values())
    check(size < 2_000_000, f"tests/cases holds {size} bytes")
    return [f"{len(found)} files, {size} bytes, equal to a fresh generation; "
            "a changed beat is detected"]


@test
def cases_exercise_their_subject():
    files = gen_cases.build_cases()

    def frame(path):
        return beats_to_frame([int(line, 16) for line in files[path].split()])

    check(not frame("zero/out_00.hex").any(), "zero case output not zero")
    check(not np.array_equal(frame("reload/out_01_a.hex"), frame("reload/out_01_b.hex")),
          "reload record does not change frame 01")
    check(not np.array_equal(frame("reload/out_02_a.hex"), frame("reload/out_02_b.hex")),
          "reload record does not change frame 02")
    records = [int(line, 16) for line in files["apbmodes/gains.hex"].split()]
    samples = frame("apbmodes/in_00.hex")
    out = frame("apbmodes/out_00.hex")
    for mode in (0, 1023, 1024, 2047):
        model = IslayModel()
        for index, record in enumerate(records):
            if index != mode:
                model.write_record(index, record)
        check(not np.array_equal(model.run_frame(samples), out), f"mode {mode} has no effect")
    for line in files["edges/case.txt"].splitlines():
        if line.startswith("saturation 00 ") or line.startswith("saturation 04 "):
            check(int(line.split()[2]) > 0, f"edges: {line}")

    # limit case: the smoke frame and the clipped tip, at the limits the bench uses
    check(files["limit/in_00.hex"] == files["smoke/in_00.hex"], "limit frame 00 is not the smoke frame")
    check(files["limit/out_00.hex"] == files["smoke/out_00.hex"], "limit out_00 is not the smoke output")
    check(files["limit/out_01.hex"] == files["edges/out_00.hex"], "limit out_01 is not the clipped tip")
    smoke = frame("limit/out_00.hex")
    tip = frame("limit/out_01.hex")
    negative = smoke == -32768
    top = frame("limit/out_00_80007fff.hex")
    check(negative.any() and np.array_equal(top, np.where(negative, -32767, smoke)),
          "0x7FFF does not change exactly the smoke frame's -32768 samples")
    check(not frame("limit/out_00_80000000.hex").any() and not frame("limit/out_01_80000000.hex").any(),
          "LIMIT 0 output not zero")
    check(np.all(smoke.reshape(BEATS, 4).any(axis=1)), "a smoke beat is all zero, so LIMIT 0 leaves it")
    middle = 0x5690
    check((smoke == middle).any() and (smoke == -middle).any() and (smoke == -middle - 1).any(),
          "the smoke output does not meet LIMIT 0x5690 exactly")
    check(np.array_equal(frame("limit/out_00_80005690.hex"), np.clip(smoke, -middle, middle)), "LIMIT 0x5690")
    check(np.array_equal(frame("limit/out_01_80007fff.hex"), tip) and (tip == 32767).any()
          and (tip == -32767).any() and not (tip == -32768).any(),
          "the clipped tip does not sit on the 0x7FFF limit at both signs")
    facts = {}
    for line in files["limit/case.txt"].splitlines():
        if line.startswith("limited_beats "):
            facts[line.split()[1]] = int(line.split()[2])
    for tag, count in facts.items():
        plain = frame(f"limit/out_{tag[:2]}.hex").reshape(BEATS, 4)
        limited = frame(f"limit/out_{tag}.hex").reshape(BEATS, 4)
        check(int(np.count_nonzero((plain != limited).any(axis=1))) == count, f"limited_beats {tag}")
    return ["zero case all zero, reload record changes frames 01 and 02, each of modes 0, "
            "1023, 1024 and 2047 changes the apbmodes output, edges 00 and 04 saturate",
            f"limit case: 0x7FFF changes the {int(negative.sum())} samples at -32768, LIMIT 0 "
            "gives zero and limits every beat, 0x5690 meets +-22,160 and -22,161, the clipped "
            f"tip sits on +-32,767; limited beats {facts}"]


def main():
    passed = 0
    failed = 0
    start = time.time()
    for function in TESTS:
        begin = time.time()
        try:
            lines = function() or []
            status = "PASS"
            passed += 1
        except Exception as error:
            lines = [f"{type(error).__name__}: {error}"]
            if not isinstance(error, AssertionError):
                lines.extend(traceback.format_exc().splitlines())
            status = "FAIL"
            failed += 1
        print(f"{status} {function.__name__} ({time.time() - begin:.1f} s)")
        for line in lines:
            print(f"    {line}")
        sys.stdout.flush()
    print(f"run time {time.time() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
