"""Cycle-level access-pattern model of the frame buffers, state and gain macros."""

import numpy as np

from islay_model import (BITREV, HALF, MODES, SIZE, STEPS_PER_MODE, bitrev6, butterfly,
                         lfsr_sequence, out_of_range, predictor_update, sat16,
                         transform_stage)

MACROS = ("ibuf", "fa0", "fa1", "fb0", "fb1", "st0", "st1", "gn0", "gn1", "gn2", "gn3")
MACRO_INDEX = {name: index for index, name in enumerate(MACROS)}
WORDS = 1024

# Pipeline figures. READ_LATENCY is the wrapper convention; the others are the
# assumptions behind the cycle counts and can be changed to match the RTL.
READ_LATENCY = 2
BUTTERFLY_LATENCY = 5
WRITE_REGISTER = 1
STAGE_GAP = 1
START_DELAY = 3
OUTPUT_REGISTER = 1
SLOT = 4
PREDICTOR_STATE_WRITE = 10
PREDICTOR_FRAME_WRITES = (13, 15)
SKID_WORDS = 1
REORDER_BEATS = 8

class BufferMap:
    """Frame-buffer placement: bank, word and half of the value at (r, c)."""

    def __init__(self, bank_rule="xor"):
        self.bank_rule = bank_rule

    def locate(self, buffer, r, c):
        r = np.asarray(r, dtype=np.int64)
        c = np.asarray(c, dtype=np.int64)
        if self.bank_rule == "xor":
            bank = ((c >> 5) ^ (r >> 5)) & 1
        elif self.bank_rule == "column":
            bank = (c >> 5) & 1
        else:
            raise ValueError(self.bank_rule)
        macro = MACRO_INDEX[buffer + "0"] + bank
        word = (r << 4) | ((c >> 1) & 15)
        half = c & 1
        return macro, word, half


class Memories:
    def __init__(self):
        self.re = np.zeros((len(MACROS), WORDS, 2), dtype=np.int64)
        self.im = np.zeros((len(MACROS), WORDS, 2), dtype=np.int64)
        self.ibuf = np.zeros((WORDS, 4), dtype=np.int64)

    def decode(self, buffer_map, buffer):
        r = np.arange(SIZE)[:, None].repeat(SIZE, axis=1)
        c = np.arange(SIZE)[None, :].repeat(SIZE, axis=0)
        macro, word, half = buffer_map.locate(buffer, r, c)
        return self.re[macro, word, half], self.im[macro, word, half]


class Pass:
    def __init__(self, name, start):
        self.name = name
        self.start = start
        self.reads = []
        self.writes = []
        self.figures = {}
        self.violations = []

    def add_reads(self, cycle, macro, word):
        self.reads.append(np.stack(np.broadcast_arrays(
            np.asarray(cycle, dtype=np.int64), np.asarray(macro, dtype=np.int64),
            np.asarray(word, dtype=np.int64)), axis=1).reshape(-1, 3))

    def add_writes(self, cycle, macro, word):
        self.writes.append(np.stack(np.broadcast_arrays(
            np.asarray(cycle, dtype=np.int64), np.asarray(macro, dtype=np.int64),
            np.asarray(word, dtype=np.int64)), axis=1).reshape(-1, 3))

    def read_array(self):
        return np.concatenate(self.reads) if self.reads else np.zeros((0, 3), dtype=np.int64)

    def write_array(self):
        return np.concatenate(self.writes) if self.writes else np.zeros((0, 3), dtype=np.int64)

    def end(self):
        ends = [array[:, 0].max() for array in (self.read_array(), self.write_array())
                if len(array)]
        return int(max(ends))

    def last_write(self):
        writes = self.write_array()
        return int(writes[:, 0].max()) if len(writes) else self.end()

    def fail(self, message):
        self.violations.append(f"{self.name}: {message}")


# Write port arbitration

def arbitrate_writes(ready, macro):
    """One write per macro per cycle, oldest word first; returns write cycles and depth."""
    write = np.empty_like(ready)
    for index in np.unique(macro):
        members = np.nonzero(macro == index)[0]
        members = members[np.argsort(ready[members], kind="stable")]
        times = ready[members]
        rank = np.arange(len(members))
        write[members] = rank + np.maximum.accumulate(times - rank)
    held = np.zeros(int(write.max()) + 2, dtype=np.int64)
    waiting = write > ready
    np.add.at(held, ready[waiting], 1)
    np.add.at(held, write[waiting], -1)
    return write, int(np.cumsum(held).max())


# FFT stage

ORDERS = ("alternate", "unflipped", "linear")


def stage_operations(stage, lanes, order):
    """Butterflies of one stage in issue order: slot, lane, line position and index.

    "unflipped" takes the pair bit straight from t[0], so the written bank repeats once
    per stage where r[5] (column stages: c[5]) changes. "alternate" flips that bit with
    r[5] (c[5]) so that the written bank alternates on every slot. "linear" walks the
    pairs in natural order and exists to show the write-port check failing.
    """
    slot = np.repeat(np.arange(WORDS, dtype=np.int64), 2)
    lane = np.tile(np.arange(2, dtype=np.int64), WORDS)
    column_stage = stage % 12 >= 6
    if not column_stage:
        line = slot >> 4
        upper = (slot & 1) ^ ((line >> 5) if order == "alternate" else 0)
        pair = (upper << 3) | ((slot >> 1) & 7) if order != "linear" else slot & 15
        index = 2 * pair + lane
    else:
        first = 2 * (slot >> 5)
        upper = (slot & 1) ^ ((first >> 5) if order == "alternate" else 0)
        index = (upper << 4) | ((slot >> 1) & 15) if order != "linear" else slot & 31
        line = first + lane
    base = slot if lanes == 2 else 2 * slot + lane

    def place(position):
        if column_stage:
            return position, line
        return line, position

    return {
        "slot": slot, "lane": lane, "base": base,
        "k": (index >> (stage % 6)) << (stage % 6),
        "a": place(index), "b": place(index + HALF),
        "y0": place(2 * index), "y1": place(2 * index + 1),
    }


def stage_pass(memories, buffer_map, stage, inverse, source, target, lanes, start,
               rounding="even", order="alternate"):
    direction = "inverse" if inverse else "forward"
    result = Pass(f"{direction} stage {stage}", start)
    ops = stage_operations(stage, lanes, order)
    read_step = 1 if lanes == 2 else 2

    # Operand fetch
    if source == "ibuf":
        # IBUF words in the order in which the butterflies first need them
        needed = np.stack([ops[name][0] * 16 + ops[name][1] // 4 for name in ("a", "b")],
                          axis=1).ravel()
        _, first_use = np.unique(needed, return_index=True)
        words = needed[np.sort(first_use)]
        read_cycle = start + read_step * np.arange(WORDS, dtype=np.int64)
        result.add_reads(read_cycle, MACRO_INDEX["ibuf"], words)
        cycle_of_key = np.full(len(MACROS) * WORDS, -1, dtype=np.int64)
        cycle_of_key[MACRO_INDEX["ibuf"] * WORDS + words] = read_cycle
        operands = {}
        for name in ("a", "b"):
            r, c = ops[name]
            word = r * 16 + c // 4
            operands[name] = (MACRO_INDEX["ibuf"] * WORDS + word,
                              memories.ibuf[word, c % 4], np.zeros_like(word))
    else:
        keys = {}
        operands = {}
        for name in ("a", "b"):
            macro, word, half = buffer_map.locate(source, *ops[name])
            keys[name] = macro * WORDS + word
            operands[name] = (keys[name], memories.re[macro, word, half],
                              memories.im[macro, word, half])
        slot_keys = np.unique(np.concatenate([
            np.stack([ops["slot"], keys["a"]], axis=1),
            np.stack([ops["slot"], keys["b"]], axis=1)]), axis=0)
        read_cycle = start + read_step * slot_keys[:, 0]
        result.add_reads(read_cycle, slot_keys[:, 1] // WORDS, slot_keys[:, 1] % WORDS)
        cycle_of_key = np.full(len(MACROS) * WORDS, -1, dtype=np.int64)
        counts = np.bincount(slot_keys[:, 1], minlength=len(MACROS) * WORDS)
        if counts.max() > 1:
            result.fail("a source word is read more than once")
        cycle_of_key[slot_keys[:, 1]] = read_cycle

    arrival = np.maximum(cycle_of_key[operands["a"][0]],
                         cycle_of_key[operands["b"][0]]) + READ_LATENCY
    offset = int((arrival - start - ops["base"]).max())
    consume = start + ops["base"] + offset
    result.figures["operand_delay"] = offset

    # Butterflies
    y0_re, y0_im, y1_re, y1_im = butterfly(operands["a"][1], operands["a"][2],
                                           operands["b"][1], operands["b"][2],
                                           ops["k"], inverse, rounding)
    events = sum(out_of_range(value) for value in (y0_re, y0_im, y1_re, y1_im))
    result.figures["saturation_events"] = events
    produced = consume + BUTTERFLY_LATENCY

    # Word assembly and write port
    target_macro = []
    target_word = []
    target_half = []
    values_re = []
    values_im = []
    for name, value_re, value_im in (("y0", y0_re, y0_im), ("y1", y1_re, y1_im)):
        macro, word, half = buffer_map.locate(target, *ops[name])
        target_macro.append(macro)
        target_word.append(word)
        target_half.append(half)
        values_re.append(sat16(value_re))
        values_im.append(sat16(value_im))
    target_macro = np.concatenate(target_macro)
    target_word = np.concatenate(target_word)
    target_half = np.concatenate(target_half)
    produced = np.concatenate([produced, produced])
    half_key = (target_macro * WORDS + target_word) * 2 + target_half
    coverage = np.bincount(half_key, minlength=len(MACROS) * WORDS * 2).reshape(
        len(MACROS), WORDS, 2)
    target_macros = [MACRO_INDEX[target + "0"], MACRO_INDEX[target + "1"]]
    if not (coverage[target_macros] == 1).all() or coverage.sum() != 2 * WORDS * 2:
        result.fail("target halves are not written exactly once")

    word_key = target_macro * WORDS + target_word
    unique_keys, inverse_index = np.unique(word_key, return_inverse=True)
    complete = np.full(len(unique_keys), -1, dtype=np.int64)
    np.maximum.at(complete, inverse_index, produced)
    first_half = np.full(len(unique_keys), np.iinfo(np.int64).max, dtype=np.int64)
    np.minimum.at(first_half, inverse_index, produced)
    ready = complete + WRITE_REGISTER
    write_cycle, held = arbitrate_writes(ready, unique_keys // WORDS)
    result.add_writes(write_cycle, unique_keys // WORDS, unique_keys % WORDS)
    result.figures["skid_words"] = held
    result.figures["assembly_cycles"] = int((complete - first_half).max())
    if held > SKID_WORDS:
        result.fail(f"{held} words wait for a write port, more than the {SKID_WORDS}-word skid")

    for macro, word, half, value_re, value_im in zip(
            np.split(target_macro, 2), np.split(target_word, 2), np.split(target_half, 2),
            values_re, values_im):
        memories.re[macro, word, half] = value_re
        memories.im[macro, word, half] = value_im

    nominal = 2048 // lanes
    result.figures["nominal_cycles"] = nominal
    reads = result.read_array()
    writes = result.write_array()
    source_macros = ([MACRO_INDEX["ibuf"]] if source == "ibuf"
                     else [MACRO_INDEX[source + "0"], MACRO_INDEX[source + "1"]])
    for macro in source_macros:
        count = int(np.count_nonzero(reads[:, 1] == macro))
        if count != WORDS:
            result.fail(f"{MACROS[macro]} read {count} times, expected {WORDS}")
    for macro in target_macros:
        count = int(np.count_nonzero(writes[:, 1] == macro))
        if count != WORDS:
            result.fail(f"{MACROS[macro]} written {count} times, expected {WORDS}")
    result.figures["reads_per_macro_cycle"] = len(reads) / len(source_macros) / nominal
    result.figures["writes_per_macro_cycle"] = len(writes) / len(target_macros) / nominal
    result.figures["read_span"] = int(reads[:, 0].max() - reads[:, 0].min() + 1)
    result.figures["write_span"] = int(writes[:, 0].max() - writes[:, 0].min() + 1)
    if result.figures["write_span"] > nominal + SKID_WORDS:
        result.fail(f"writes spread over {result.figures['write_span']} cycles")
    result.figures["length"] = result.last_write() - start + 1
    return result


# Predictor

def store_state(memories, model):
    for index, state in ((MACRO_INDEX["st0"], model.state1), (MACRO_INDEX["st1"], model.state2)):
        memories.re[index] = state[0].reshape(WORDS, 2)
        memories.im[index] = state[1].reshape(WORDS, 2)
    gains = model.gains.reshape(2, WORDS, 8)
    for group in range(2):
        gain_macro = MACRO_INDEX["gn0"] + 2 * group
        rotation_macro = gain_macro + 1
        memories.re[gain_macro, :, 0] = gains[group, :, 0]
        memories.im[gain_macro, :, 0] = gains[group, :, 1]
        memories.re[gain_macro, :, 1] = gains[group, :, 2]
        memories.im[gain_macro, :, 1] = gains[group, :, 3]
        memories.re[rotation_macro, :, 0] = gains[group, :, 4]
        memories.im[rotation_macro, :, 0] = gains[group, :, 5]
        memories.re[rotation_macro, :, 1] = gains[group, :, 6]
        memories.im[rotation_macro, :, 1] = gains[group, :, 7]


def predictor_pass(memories, buffer_map, lfsr, start, update="dither"):
    result = Pass("predictor", start)
    mode = np.arange(MODES, dtype=np.int64)
    u = mode >> 5
    v = mode & 31
    slot_start = start + SLOT * mode

    # Reads in slot cycle 0
    fb_macro, fb_word, fb_half = buffer_map.locate("fb", BITREV[u], BITREV[v])
    result.add_reads(slot_start, fb_macro, fb_word)
    state_word = mode >> 1
    state_half = mode & 1
    for name in ("st0", "st1"):
        result.add_reads(slot_start, MACRO_INDEX[name], state_word)
    gain_macro = MACRO_INDEX["gn0"] + 2 * (mode >> 10)
    gain_word = mode & (WORDS - 1)
    result.add_reads(slot_start, gain_macro, gain_word)
    result.add_reads(slot_start, gain_macro + 1, gain_word)

    y = (memories.re[fb_macro, fb_word, fb_half], memories.im[fb_macro, fb_word, fb_half])
    st0 = MACRO_INDEX["st0"]
    st1 = MACRO_INDEX["st1"]
    state1 = (memories.re[st0, state_word, state_half], memories.im[st0, state_word, state_half])
    state2 = (memories.re[st1, state_word, state_half], memories.im[st1, state_word, state_half])
    gains = {
        "K1": (memories.re[gain_macro, gain_word, 0], memories.im[gain_macro, gain_word, 0]),
        "K2": (memories.re[gain_macro, gain_word, 1], memories.im[gain_macro, gain_word, 1]),
        "R1": (memories.re[gain_macro + 1, gain_word, 0],
               memories.im[gain_macro + 1, gain_word, 0]),
        "R2": (memories.re[gain_macro + 1, gain_word, 1],
               memories.im[gain_macro + 1, gain_word, 1]),
    }
    states, lfsr = lfsr_sequence(lfsr, MODES * STEPS_PER_MODE)
    new1, new2, p = predictor_update(y, state1, state2, gains,
                                     states.reshape(MODES, STEPS_PER_MODE), update)

    # State write-back, masked to the mode's half
    state_write = slot_start + PREDICTOR_STATE_WRITE
    for index, value in ((st0, new1), (st1, new2)):
        result.add_writes(state_write, index, state_word)
        memories.re[index, state_word, state_half] = value[0]
        memories.im[index, state_word, state_half] = value[1]
    if (state_write <= slot_start).any():
        result.fail("state written before it was read")

    # Prediction, conjugate and Nyquist writes
    first, second = PREDICTOR_FRAME_WRITES
    macro, word, half = buffer_map.locate("fa", u, v)
    result.add_writes(slot_start + first, macro, word)
    memories.re[macro, word, half] = p[0]
    memories.im[macro, word, half] = p[1]
    written = [macro * WORDS * 2 + word * 2 + half]

    mirror = v != 0
    mirror_r = np.where(mirror, (SIZE - u) % SIZE, u)
    mirror_c = np.where(mirror, SIZE - v, HALF)
    macro, word, half = buffer_map.locate("fa", mirror_r, mirror_c)
    result.add_writes(slot_start + second, macro, word)
    memories.re[macro, word, half] = np.where(mirror, p[0], 0)
    memories.im[macro, word, half] = np.where(mirror, sat16(-p[1]), 0)
    written.append(macro * WORDS * 2 + word * 2 + half)

    coverage = np.bincount(np.concatenate(written), minlength=len(MACROS) * WORDS * 2)
    coverage = coverage.reshape(len(MACROS), WORDS, 2)
    if not (coverage[[MACRO_INDEX["fa0"], MACRO_INDEX["fa1"]]] == 1).all():
        result.fail("FA halves are not written exactly once")
    result.figures["length"] = result.last_write() - start + 1
    result.figures["slot_cycles"] = SLOT
    return result, lfsr


# Output port

def output_pass(memories, buffer_map, start):
    result = Pass("output", start)
    beat = np.arange(WORDS, dtype=np.int64)
    row = beat >> 4
    quarter = beat & 15

    # Read order: beats q and q + 8 share their four words
    read_cycle = []
    read_macro = []
    read_word = []
    bitrev4 = np.array([bitrev6(q) >> 2 for q in range(16)], dtype=np.int64)
    for r in range(SIZE):
        physical_row = BITREV[r]
        for q in range(8):
            for upper in range(2):
                column = np.array([bitrev4[q] + 16 * upper, bitrev4[q] + 16 * upper + 32])
                macro, word, _ = buffer_map.locate("fa", physical_row, column)
                cycle = start + 16 * r + 2 * q + upper
                read_cycle.extend([cycle, cycle])
                read_macro.extend(macro.tolist())
                read_word.extend(word.tolist())
    read_cycle = np.array(read_cycle, dtype=np.int64)
    read_macro = np.array(read_macro, dtype=np.int64)
    read_word = np.array(read_word, dtype=np.int64)
    result.add_reads(read_cycle, read_macro, read_word)
    cycle_of_key = np.full(len(MACROS) * WORDS, -1, dtype=np.int64)
    cycle_of_key[read_macro * WORDS + read_word] = read_cycle

    sample_row = np.repeat(BITREV[row], 4)
    sample_column = BITREV[(4 * quarter[:, None] + np.arange(4)[None, :]).ravel()]
    macro, word, half = buffer_map.locate("fa", sample_row, sample_column)
    arrival = cycle_of_key[macro * WORDS + word]
    if (arrival < 0).any():
        result.fail("output sample never read")
    arrival = arrival + READ_LATENCY
    beat_arrival = arrival.reshape(WORDS, 4).max(axis=1)
    delay = int((beat_arrival + OUTPUT_REGISTER - start - beat).max())
    emit = start + beat + delay
    samples = memories.re[macro, word, half].reshape(WORDS, 4)

    # Samples held after the read register until the output register loads them
    held = np.zeros(int(emit.max()) + 2, dtype=np.int64)
    np.add.at(held, arrival, 1)
    np.add.at(held, np.repeat(emit, 4) - OUTPUT_REGISTER, -1)
    depth = int(np.cumsum(held).max())
    result.figures["output_delay"] = delay
    result.figures["reorder_samples"] = depth
    if depth > 4 * REORDER_BEATS:
        result.fail(f"reorder buffer holds {depth} samples, more than {REORDER_BEATS} beats")
    result.figures["first_beat"] = int(emit[0])
    result.figures["last_beat"] = int(emit[-1])
    result.figures["length"] = int(emit[-1]) - start + 1
    return result, samples.reshape(SIZE, SIZE)


# Whole frame

def check_timeline(passes):
    violations = []
    reads = [(p.read_array(), index) for index, p in enumerate(passes)]
    writes = [(p.write_array(), index) for index, p in enumerate(passes)]

    def keyed(entries):
        arrays = [array for array, _ in entries if len(array)]
        return np.concatenate(arrays) if arrays else np.zeros((0, 3), dtype=np.int64)

    all_reads = keyed(reads)
    all_writes = keyed(writes)
    macros = len(MACROS)
    read_keys, read_counts = np.unique(all_reads[:, 0] * macros + all_reads[:, 1],
                                       return_counts=True)
    write_keys, write_counts = np.unique(all_writes[:, 0] * macros + all_writes[:, 1],
                                         return_counts=True)
    for keys, counts, kind in ((read_keys, read_counts, "reads"),
                               (write_keys, write_counts, "writes")):
        for key in keys[counts > 1][:5]:
            violations.append(f"cycle {key // macros}: {MACROS[key % macros]} "
                              f"{int(counts[keys == key][0])} {kind}")
        if (counts > 1).sum() > 5:
            violations.append(f"{int((counts > 1).sum())} cycles with more than one {kind[:-1]}")
    both = np.intersect1d(read_keys, write_keys)
    for key in both[:5]:
        violations.append(f"cycle {key // macros}: {MACROS[key % macros]} read and written")
    if len(both) > 5:
        violations.append(f"{len(both)} cycles read and write one macro")

    # Passes that touch a macro one after another must not overlap on it
    for macro in range(macros):
        spans = []
        for index, p in enumerate(passes):
            cycles = []
            writes_here = False
            for array, is_write in ((p.read_array(), False), (p.write_array(), True)):
                selected = array[array[:, 1] == macro, 0] if len(array) else array[:0, 0]
                if len(selected):
                    cycles.append(selected)
                    writes_here = writes_here or is_write
            if cycles:
                joined = np.concatenate(cycles)
                spans.append((int(joined.min()), int(joined.max()), writes_here, p.name))
        for earlier, later in zip(spans, spans[1:]):
            if (earlier[2] or later[2]) and later[0] <= earlier[1]:
                violations.append(f"{MACROS[macro]}: {later[3]} starts at {later[0]} before "
                                  f"{earlier[3]} ends at {earlier[1]}")
    return violations


class FrameSchedule:
    def __init__(self, passes, violations, samples, figures):
        self.passes = passes
        self.violations = violations
        self.samples = samples
        self.figures = figures


def simulate_frame(samples, model, lanes=2, bank_rule="xor", order="alternate"):
    """Run one frame through the schedule and through `model`, and compare them.

    The model advances by one frame. Every violation of a port rule, of the data
    placement or of the order between passes is listed in the result.
    """
    buffer_map = BufferMap(bank_rule)
    memories = Memories()
    memories.ibuf[:] = np.asarray(samples, dtype=np.int64).reshape(WORDS, 4)
    store_state(memories, model)
    passes = []
    violations = []

    # Input port
    incoming = Pass("input", 0)
    incoming.add_writes(np.arange(WORDS) + 1, MACRO_INDEX["ibuf"], np.arange(WORDS))
    passes.append(incoming)
    last_input_beat = WORDS - 1
    start = WORDS + START_DELAY

    reference = (np.asarray(samples, dtype=np.int64).reshape(SIZE, SIZE),
                 np.zeros((SIZE, SIZE), dtype=np.int64))
    buffers = ("fa", "fb")

    def run_transform(start, inverse, reference):
        for stage in range(12):
            if inverse:
                source = buffers[stage % 2]
                target = buffers[(stage + 1) % 2]
            else:
                source = "ibuf" if stage == 0 else buffers[(stage - 1) % 2]
                target = buffers[stage % 2]
            stage_result = stage_pass(memories, buffer_map, stage, inverse, source, target,
                                      lanes, start, model.rounding, order)
            re, im, _ = transform_stage(reference[0], reference[1], stage, inverse,
                                        model.rounding)
            reference = (re, im)
            placed = memories.decode(buffer_map, target)
            if not (np.array_equal(placed[0], re) and np.array_equal(placed[1], im)):
                stage_result.fail("placed data differ from the stage result")
            passes.append(stage_result)
            start = stage_result.last_write() + 1 + STAGE_GAP
        return start, reference

    start, reference = run_transform(start, False, reference)
    fb = reference
    lfsr_before = model.lfsr
    prediction, lfsr_after = predictor_pass(memories, buffer_map, lfsr_before, start, model.update)
    expected_fa = model.predict(*fb)
    placed = memories.decode(buffer_map, "fa")
    if not (np.array_equal(placed[0], expected_fa[0])
            and np.array_equal(placed[1], expected_fa[1])):
        prediction.fail("FA after the predictor differs from the model")
    for index, state in ((MACRO_INDEX["st0"], model.state1), (MACRO_INDEX["st1"], model.state2)):
        if not (np.array_equal(memories.re[index], state[0].reshape(WORDS, 2))
                and np.array_equal(memories.im[index], state[1].reshape(WORDS, 2))):
            prediction.fail(f"{MACROS[index]} differs from the model state")
    if lfsr_after != model.lfsr:
        prediction.fail("LFSR state differs from the model")
    passes.append(prediction)
    start = prediction.last_write() + 1 + STAGE_GAP

    start, reference = run_transform(start, True, expected_fa)
    output, out_samples = output_pass(memories, buffer_map, start)
    if not np.array_equal(out_samples, model.output_samples(reference[0])):
        output.fail("output beats differ from the model")
    passes.append(output)

    # Next frame's input once the first stage has released IBUF
    release = int(passes[1].read_array()[:, 0].max()) + 1
    following = Pass("next input", release + 1)
    following.add_writes(release + 1 + np.arange(WORDS), MACRO_INDEX["ibuf"], np.arange(WORDS))
    passes.append(following)

    for p in passes:
        violations.extend(p.violations)
    violations.extend(check_timeline(passes))
    engine_start = WORDS + START_DELAY
    figures = {
        "lanes": lanes,
        "latency_cycles": output.figures["last_beat"] - last_input_beat,
        "engine_cycles": output.figures["last_beat"] - engine_start + 1,
        "stage_cycles": [p.figures["length"] for p in passes if "stage" in p.name],
        "predictor_cycles": prediction.figures["length"],
        "output_cycles": output.figures["length"],
    }
    return FrameSchedule(passes, violations, out_samples, figures)


def describe(schedule):
    lines = []
    for p in schedule.passes:
        figures = ", ".join(f"{key} {value:.3g}" if isinstance(value, float) else f"{key} {value}"
                            for key, value in p.figures.items())
        lines.append(f"{p.name:18s} start {p.start:6d}  {figures}")
    return lines
