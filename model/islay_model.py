"""Bit-exact reference model of the Islay-WFC frame path."""

import math

import numpy as np

SIZE = 64
HALF = 32
MODES = 2048
BEATS = 1024
UNITY = 16384
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
LFSR_SEED = 0xACE12345
LFSR_MASK = 0xA3000000
STEPS_PER_MODE = 4
LIMIT_ENABLE = 1 << 31
LIMIT_BITS = 0x7FFF
CMD_LIMIT_BITS = LIMIT_ENABLE | LIMIT_BITS


def bitrev6(value):
    result = 0
    for bit in range(6):
        result |= ((value >> bit) & 1) << (5 - bit)
    return result


BITREV = np.array([bitrev6(i) for i in range(SIZE)], dtype=np.int64)

TWIDDLE_RE = np.array([round(16384 * math.cos(2 * math.pi * k / 64)) for k in range(HALF)],
                      dtype=np.int64)
TWIDDLE_IM = np.array([round(-16384 * math.sin(2 * math.pi * k / 64)) for k in range(HALF)],
                      dtype=np.int64)


# Integer helpers

def round_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


ROUNDING = {"even": round_even, "half_up": round_half_up}


def sat16(value):
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def out_of_range(value):
    return int(np.count_nonzero((value < SAMPLE_MIN) | (value > SAMPLE_MAX)))


def twiddle_index(stage):
    return (np.arange(HALF, dtype=np.int64) >> stage) << stage


# Butterfly

def butterfly(a_re, a_im, b_re, b_im, k, inverse, rounding="even"):
    """Radix-2 butterfly before saturation; k is the twiddle index per butterfly."""
    rnd = ROUNDING[rounding]
    w_re = TWIDDLE_RE[k]
    w_im = TWIDDLE_IM[k]
    d_re = a_re - b_re
    d_im = a_im - b_im
    if inverse:
        y0_re = a_re + b_re
        y0_im = a_im + b_im
        y1_re = rnd(d_re * w_re + d_im * w_im, 14)
        y1_im = rnd(d_im * w_re - d_re * w_im, 14)
    else:
        y0_re = rnd(a_re + b_re, 1)
        y0_im = rnd(a_im + b_im, 1)
        y1_re = rnd(d_re * w_re - d_im * w_im, 15)
        y1_im = rnd(d_re * w_im + d_im * w_re, 15)
    return y0_re, y0_im, y1_re, y1_im


def line_stage(re, im, stage, inverse, rounding="even"):
    """One constant-geometry stage along the last axis; returns unsaturated values."""
    k = twiddle_index(stage)
    y0_re, y0_im, y1_re, y1_im = butterfly(re[..., :HALF], im[..., :HALF],
                                           re[..., HALF:], im[..., HALF:],
                                           k, inverse, rounding)
    out_re = np.empty(re.shape, dtype=np.int64)
    out_im = np.empty(im.shape, dtype=np.int64)
    out_re[..., 0::2] = y0_re
    out_re[..., 1::2] = y1_re
    out_im[..., 0::2] = y0_im
    out_im[..., 1::2] = y1_im
    return out_re, out_im


def transform_stage(re, im, stage, inverse, rounding="even", saturate=True):
    """Stage 0..11 of the 2-D transform on physical (r, c) arrays.

    Returns the new arrays and the number of saturation events.
    """
    if stage < 6:
        out_re, out_im = line_stage(re, im, stage, inverse, rounding)
    else:
        out_re, out_im = line_stage(re.swapaxes(-1, -2), im.swapaxes(-1, -2),
                                    stage - 6, inverse, rounding)
        out_re = out_re.swapaxes(-1, -2)
        out_im = out_im.swapaxes(-1, -2)
    events = out_of_range(out_re) + out_of_range(out_im)
    limit = sat16 if saturate else wrap16
    return limit(out_re), limit(out_im), events


# Dither generator

def lfsr_step(state):
    return (state >> 1) ^ (LFSR_MASK if state & 1 else 0)


def lfsr_sequence(state, steps):
    """Return the state after each of `steps` steps and the final state."""
    states = []
    append = states.append
    for _ in range(steps):
        state = (state >> 1) ^ (LFSR_MASK if state & 1 else 0)
        append(state)
    return np.array(states, dtype=np.int64), state


# Predictor arithmetic

def dither_round(value, dither, update):
    if update == "dither":
        return (value + dither) >> 14
    return (value + 8192) >> 14


def predictor_update(y, state1, state2, gains, dither, update="dither"):
    """Kalman update of a set of modes.

    y, state1, state2: (re, im) pairs of int64 arrays. gains: dict of (re, im) pairs for
    K1, K2, R1, R2. dither: array (..., 4) of LFSR states for d0..d3.
    Returns the new states and the prediction, each as (re, im).
    """
    d_re = dither & 0x3FFF
    d_im = (dither >> 14) & 0x3FFF

    e_re = sat16(y[0] - state1[0] - state2[0])
    e_im = sat16(y[1] - state1[1] - state2[1])

    def gain_step(state, gain, index):
        g_re, g_im = gain
        a_re = sat16(state[0] + dither_round(g_re * e_re - g_im * e_im, d_re[..., index], update))
        a_im = sat16(state[1] + dither_round(g_re * e_im + g_im * e_re, d_im[..., index], update))
        return a_re, a_im

    def rotation_step(value, rotation, index):
        r_re, r_im = rotation
        s_re = sat16(dither_round(r_re * value[0] - r_im * value[1], d_re[..., index], update))
        s_im = sat16(dither_round(r_re * value[1] + r_im * value[0], d_im[..., index], update))
        return s_re, s_im

    a1 = gain_step(state1, gains["K1"], 0)
    a2 = gain_step(state2, gains["K2"], 1)
    new1 = rotation_step(a1, gains["R1"], 2)
    new2 = rotation_step(a2, gains["R2"], 3)
    p = (sat16(new1[0] + new2[0]), sat16(new1[1] + new2[1]))
    return new1, new2, p


# Gain records

GAIN_FIELDS = ("K1", "K2", "R1", "R2")


def pack_gain(re, im):
    return (int(re) & 0xFFFF) | ((int(im) & 0xFFFF) << 16)


def unpack_half(word):
    re = word & 0xFFFF
    im = (word >> 16) & 0xFFFF
    return re - ((re & 0x8000) << 1), im - ((im & 0x8000) << 1)


def pack_record(components):
    """components: 8 integers K1re, K1im, K2re, K2im, R1re, R1im, R2re, R2im."""
    record = 0
    for index in range(4):
        record |= pack_gain(components[2 * index], components[2 * index + 1]) << (32 * index)
    return record


def unpack_record(record):
    components = []
    for index in range(4):
        components.extend(unpack_half((record >> (32 * index)) & 0xFFFFFFFF))
    return components


def unity_gains():
    table = np.zeros((MODES, 8), dtype=np.int64)
    table[:, 0] = UNITY
    table[:, 4] = UNITY
    return table


# Beat packing

# Command limit

def command_limit(samples, value):
    """Samples as they leave the port under a CMD_LIMIT value, and the limited beat count.

    A beat is limited when the limit changed at least one of its four samples.
    """
    samples = np.asarray(samples, dtype=np.int64)
    if not value & LIMIT_ENABLE:
        return samples.copy(), 0
    limit = value & LIMIT_BITS
    out = np.clip(samples, -limit, limit)
    changed = (out != samples).reshape(BEATS, 4).any(axis=1)
    return out, int(np.count_nonzero(changed))


def frame_to_beats(samples):
    flat = np.asarray(samples, dtype=np.int64).reshape(BEATS, 4) & 0xFFFF
    return [int(flat[b, 0]) | (int(flat[b, 1]) << 16) | (int(flat[b, 2]) << 32)
            | (int(flat[b, 3]) << 48) for b in range(BEATS)]


def beats_to_frame(beats):
    samples = np.zeros((BEATS, 4), dtype=np.int64)
    for b, word in enumerate(beats):
        for j in range(4):
            value = (word >> (16 * j)) & 0xFFFF
            samples[b, j] = value - ((value & 0x8000) << 1)
    return samples.reshape(SIZE, SIZE)


class IslayModel:
    """Frame path from IBUF to the output port, with the state kept between frames.

    rounding selects round-half-to-even (the design) or round-half-up in the butterflies,
    update selects the dithered predictor (the design) or plain rounding to nearest, and
    saturate=False wraps instead of clipping. The alternatives exist only for the tests.
    A frame is limited with the CMD_LIMIT value held when it runs, and the limited flag
    stays set until the next write to CMD_LIMIT or reset.
    """

    def __init__(self, rounding="even", update="dither", saturate=True):
        self.rounding = rounding
        self.update = update
        self.saturate = saturate
        self.reset()

    def reset(self):
        self.state1 = np.zeros((2, SIZE, HALF), dtype=np.int64)
        self.state2 = np.zeros((2, SIZE, HALF), dtype=np.int64)
        self.gains = np.zeros((MODES, 8), dtype=np.int64)
        self.lfsr = LFSR_SEED
        self.saturation_count = 0
        self.forward_events = 0
        self.inverse_events = 0
        self.cmd_limit = 0
        self.limited = False
        self.limited_beats = 0

    # Command limit

    def write_cmd_limit(self, value):
        self.cmd_limit = value & CMD_LIMIT_BITS
        self.limited = False

    def clear_after_bist(self):
        """The clear after memory BIST zeroes gains, state and CMD_LIMIT, not LIMITED."""
        self.state1[...] = 0
        self.state2[...] = 0
        self.gains[...] = 0
        self.cmd_limit = 0

    # Gain table

    def load_gains(self, table):
        self.gains = np.array(table, dtype=np.int64).reshape(MODES, 8)

    def write_record(self, mode, record):
        self.gains[mode] = unpack_record(record)

    def records(self):
        return [pack_record(row) for row in self.gains.tolist()]

    def gain_arrays(self):
        view = self.gains.reshape(SIZE, HALF, 8)
        return {name: (view[..., 2 * index], view[..., 2 * index + 1])
                for index, name in enumerate(GAIN_FIELDS)}

    # Transform passes

    def transform(self, re, im, inverse):
        events = 0
        for stage in range(12):
            re, im, count = transform_stage(re, im, stage, inverse, self.rounding, self.saturate)
            events += count
        self.saturation_count += events
        return re, im, events

    def forward(self, samples):
        re = np.array(samples, dtype=np.int64).reshape(SIZE, SIZE)
        im = np.zeros_like(re)
        re, im, self.forward_events = self.transform(re, im, inverse=False)
        return re, im

    def inverse(self, re, im):
        re, im, self.inverse_events = self.transform(re, im, inverse=True)
        return re, im

    # Predictor pass

    def next_dither(self):
        states, self.lfsr = lfsr_sequence(self.lfsr, MODES * STEPS_PER_MODE)
        return states.reshape(SIZE, HALF, STEPS_PER_MODE)

    def predict(self, fb_re, fb_im):
        rows = BITREV[:, None]
        columns = BITREV[None, :HALF]
        y = (fb_re[rows, columns], fb_im[rows, columns])
        dither = self.next_dither()
        new1, new2, p = predictor_update(y, self.state1, self.state2, self.gain_arrays(),
                                         dither, self.update)
        self.state1 = np.array(new1)
        self.state2 = np.array(new2)
        return self.place_prediction(p)

    @staticmethod
    def place_prediction(p):
        fa_re = np.zeros((SIZE, SIZE), dtype=np.int64)
        fa_im = np.zeros((SIZE, SIZE), dtype=np.int64)
        fa_re[:, :HALF] = p[0]
        fa_im[:, :HALF] = p[1]

        # conjugate half, v = 1..31
        mirror_rows = ((SIZE - np.arange(SIZE)) % SIZE)[:, None]
        mirror_columns = (SIZE - np.arange(1, HALF))[None, :]
        fa_re[mirror_rows, mirror_columns] = p[0][:, 1:]
        fa_im[mirror_rows, mirror_columns] = sat16(-p[1][:, 1:])

        # Nyquist column
        fa_re[:, HALF] = 0
        fa_im[:, HALF] = 0
        return fa_re, fa_im

    # Output port

    @staticmethod
    def output_samples(re):
        return re[BITREV[:, None], BITREV[None, :]].copy()

    def run_frame(self, samples):
        fb_re, fb_im = self.forward(samples)
        fa_re, fa_im = self.predict(fb_re, fb_im)
        final_re, _ = self.inverse(fa_re, fa_im)
        out, self.limited_beats = command_limit(self.output_samples(final_re), self.cmd_limit)
        self.limited = self.limited or self.limited_beats > 0
        return out

    def state_components(self):
        """Layer states in mode order as (2048, 4): s1 re, s1 im, s2 re, s2 im."""
        return np.stack([self.state1[0].ravel(), self.state1[1].ravel(),
                         self.state2[0].ravel(), self.state2[1].ravel()], axis=1)
