#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from dmap_model import ModelError, point_bits, run_top  # noqa: E402

WINDOW = 20
CASES_DIR = os.path.join(HERE, "cases")

ORDERS = ("lazy", "eager", "random")


def gaussian(rng):
    """Unit normal sample from twelve uniforms, so that regeneration needs no libm."""
    return sum(rng.random() for _ in range(12)) - 6.0


def rotate(x, y, angle):
    cosine = 1.0 - angle * angle / 2.0 + angle ** 4 / 24.0
    sine = angle - angle ** 3 / 6.0 + angle ** 5 / 120.0
    return x * cosine - y * sine, x * sine + y * cosine


def to_fixed(value):
    return max(-2048, min(2047, math.floor(value * 128.0 + 0.5)))


def header_word(parity, modulation, scale, group_count, ptrs_present):
    return ((1 << 124) | parity | modulation << 1 | scale << 2 | group_count << 10
            | ptrs_present << 19)


def descriptor_word(length, span, start):
    return (2 << 124) | length | span << 11 | start << 13


def noise_word(base, noise0, noise1, mask):
    word = (3 << 124) | base | mask << 104
    for k in range(4):
        word |= noise0[k] << (8 + 12 * k)
        word |= noise1[k] << (56 + 12 * k)
    return word


def parameter_word(ici_factor, clip):
    return (4 << 124) | ici_factor | clip << 8


def ptrs_word(chunk, count, total, squares):
    return chunk | count << 7 | (total & 0xFFFF) << 15 | squares << 31


def reciprocal_stats(count, sign, phase=500, least=32):
    """Sum and sumsq of a chunk of count elements whose phase variance is phase, and moves by
    least or more when RC8(count) is one larger or one smaller than the specification's.

    The sum is the largest in magnitude, of the given sign, for which sumsq fits its 24 bits
    and the phase variance moves so far, so that the products with the reciprocal are as wide
    as the fields allow."""
    def derived(reciprocal, total, squares):
        mean = (total * reciprocal) >> 16
        power = (squares * reciprocal) >> 16
        return min(max(power - mean * mean, 0), 1023)

    reciprocal = (2 * (1 << 16) + count) // (2 * count)
    for magnitude in range(32767, 0, -1):
        total = sign * magnitude
        mean = (total * reciprocal) >> 16
        power = mean * mean + phase
        squares = -((-power << 16) // reciprocal)
        if squares >= 1 << 24:
            continue
        if all(abs(derived(reciprocal + step, total, squares) - phase) >= least for step in (1, -1)):
            return total, squares
    raise ModelError("no statistics for count %d" % count)


class SymbolPlan:
    def __init__(self, case, modulation, groups, beats, res, ptrs, scale, noise, phase_sigma,
                 holes, skip, gate, zero_chunks, missing_chunks, parity, re_counts=None,
                 noise_values=None, chunk_counts=None, chunk_stats=None, outliers=(), re_groups=None):
        rng = case.rng
        self.modulation = modulation
        self.group_count = groups
        self.ptrs = ptrs
        self.scale = scale
        self.parity = parity
        self.gate = gate
        levels = 16 if modulation else 8

        # resource elements per group
        used = [group for group in range(groups) if group not in skip]
        if re_groups is not None:
            group_of_re = list(re_groups)
        else:
            if re_counts is not None:
                if len(re_counts) != len(used):
                    raise ModelError("%d resource element counts for %d groups" % (len(re_counts), len(used)))
                counts = list(re_counts)
            elif beats is not None:
                total = 2 * beats
                counts = [total // len(used)] * len(used)
                for index in rng.sample(range(len(used)), total % len(used)):
                    counts[index] += 1
            else:
                counts = [rng.randint(res[0], res[1]) for _ in used]
            group_of_re = []
            for group, count in zip(used, counts):
                group_of_re += [group] * count

        # channel per group and layer
        variance = {}
        estimate = {}
        for group in range(groups):
            for layer in range(2):
                true_noise = noise * (0.6 + rng.random())
                variance[group, layer] = true_noise
                estimate[group, layer] = max(1, min(4095, int(true_noise * 256 * (0.7 + 0.7 * rng.random()))))
        for group, value in (noise_values or {}).items():
            estimate[group, 0] = estimate[group, 1] = value
        rotation = 0.02 * (2 * rng.random() - 1)
        ici_variance = phase_sigma ** 2 * case.ici_factor * 4

        # elements, two layers per resource element
        elements = []
        for group in group_of_re:
            angle = rotation + phase_sigma * gaussian(rng)
            for layer in range(2):
                index_i = rng.randrange(levels)
                index_q = rng.randrange(levels)
                x = 2 * index_i - levels + 1
                y = 2 * index_q - levels + 1
                x, y = rotate(x, y, angle)
                sigma = ((variance[group, layer] + ici_variance) / 2) ** 0.5
                i = to_fixed(x + sigma * gaussian(rng))
                q = to_fixed(y + sigma * gaussian(rng))
                bits = [0] * 8
                for bit, value in enumerate(point_bits(index_i, levels)):
                    bits[2 * bit] = value
                for bit, value in enumerate(point_bits(index_q, levels)):
                    bits[2 * bit + 1] = value
                valid = rng.random() >= holes
                if not valid:
                    junk = rng.getrandbits(32)
                    elements.append((junk, False, None))
                else:
                    word = (i & 0xFFF) | (q & 0xFFF) << 12 | group << 24
                    elements.append((word, True, bits[: 8 if modulation else 6]))
        # outliers on two resource elements each, so that every lane carries them
        for number, (i, q) in enumerate(outliers):
            for index in range(4 * number, 4 * number + 4):
                word, valid, bits = elements[index]
                if valid:
                    elements[index] = ((i & 0xFFF) | (q & 0xFFF) << 12 | (word & 0xFF000000), True, bits)
        while len(elements) % 4:
            elements.append((0, False, None))

        self.beats = []
        for start in range(0, len(elements), 4):
            lanes = elements[start:start + 4]
            tdata = 0
            lane_valid = 0
            for lane, (word, valid, bits) in enumerate(lanes):
                tdata |= word << (32 * lane)
                lane_valid |= int(valid) << lane
            self.beats.append((tdata, lane_valid, [bits for word, valid, bits in lanes]))

        # configuration words
        self.header = header_word(parity, modulation, scale, groups, int(ptrs))
        self.noise_words = []
        for base in range(0, groups, 4):
            mask = 0
            for k in range(4):
                if base + k < groups and base + k not in skip:
                    mask |= 1 << k
            if not mask:
                continue
            noise0 = [estimate.get((base + k, 0), 0) if mask >> k & 1 else 0 for k in range(4)]
            noise1 = [estimate.get((base + k, 1), 0) if mask >> k & 1 else 0 for k in range(4)]
            self.noise_words.append(noise_word(base, noise0, noise1, mask))

        # PT-RS statistics
        self.ptrs_data = []
        if ptrs:
            chunks = [chunk for chunk in range((groups + 1) // 2) if chunk not in missing_chunks]
            rng.shuffle(chunks)
            for chunk in chunks:
                if chunk in (chunk_stats or {}):
                    self.ptrs_data.append(ptrs_word(chunk, *chunk_stats[chunk]))
                    continue
                if chunk in zero_chunks:
                    count = 0
                elif chunk in (chunk_counts or {}):
                    count = chunk_counts[chunk]
                else:
                    count = rng.randint(4, 24)
                total = 0
                squares = 0
                for _ in range(count):
                    error = rotation + phase_sigma * gaussian(rng) + 0.004 * gaussian(rng)
                    step = math.floor(error * 256 + 0.5)
                    total += step
                    squares += step * step
                self.ptrs_data.append(ptrs_word(chunk, count, total, min(squares, (1 << 24) - 1)))


class Case:
    def __init__(self, name, seed, parity=0):
        self.name = name
        self.rng = random.Random(seed)
        self.items = []
        self.symbols = []
        self.plan = []
        self.hooks = {}
        self.parity = parity
        self.ici_factor = 0
        self.data_beats = 0

    def word(self, word):
        self.items.append(("word", word))

    def params(self, ici_factor, clip):
        self.ici_factor = ici_factor
        self.word(parameter_word(ici_factor, clip))

    def symbol(self, modulation=1, groups=16, beats=None, res=(5, 7), ptrs=False, scale=16,
               noise=None, phase_sigma=0.02, holes=0.0, skip=(), gate="late", zero_chunks=(),
               missing_chunks=(), data=True, config=True, **special):
        if noise is None:
            noise = 0.3 if modulation else 0.45
        plan = SymbolPlan(self, modulation, groups, beats, res, ptrs, scale, noise, phase_sigma,
                          holes, set(skip), gate, set(zero_chunks), set(missing_chunks),
                          self.parity, **special)
        self.parity ^= 1
        plan.index = len(self.symbols)
        plan.sent = 0
        self.symbols.append(plan)
        if config:
            self.configure(plan)
        if data:
            self.data(plan)
        return plan

    def configure(self, plan, after=None, words=()):
        self.items.append(("header", plan))
        for number, word in enumerate(plan.noise_words):
            if number == after:
                for extra in words:
                    self.word(extra)
            self.word(word)

    def data(self, plan, count=None, dropped=False):
        count = len(plan.beats) - plan.sent if count is None else count
        for _ in range(count):
            self.items.append(("beat", plan, plan.sent, dropped))
            plan.sent += 1
            if not dropped:
                self.data_beats += 1

    def blocks(self, lengths, feedback="fb", ahead=0):
        if isinstance(feedback, str):
            feedback = [feedback] * len(lengths)
        first = len(self.plan)
        for length, kind in zip(lengths, feedback):
            self.plan.append({"length": length, "feedback": kind, "ahead": ahead, "first": first})

    def fill(self, low, high, feedback="fb", ahead=0, upto=None):
        """Blocks of random length covering the beats sent so far (or upto)."""
        target = self.data_beats if upto is None else upto
        planned = sum(block["length"] for block in self.plan)
        lengths = []
        while planned < target:
            left = target - planned
            if left <= high:
                length = left
            elif left < high + low:
                length = left // 2
            else:
                length = self.rng.randint(low, high)
            lengths.append(length)
            planned += length
        self.blocks(lengths, feedback, ahead)

    def hook(self, block, words):
        """Words put just before the first beat of a block, after its descriptors."""
        self.hooks.setdefault(block, []).extend(words)

    # layout

    def build(self):
        beats = [item for item in self.items if item[0] == "beat" and not item[3]]
        if sum(block["length"] for block in self.plan) != len(beats):
            raise ModelError("%s: blocks cover %d beats of %d" % (
                self.name, sum(block["length"] for block in self.plan), len(beats)))

        # block of every beat, symbols touched and start offset
        first_beat = {}
        position = 0
        for number, block in enumerate(self.plan):
            block_beats = beats[position:position + block["length"]]
            first_beat[id(block_beats[0])] = number
            symbols = []
            for item in block_beats:
                if item[1] not in symbols:
                    symbols.append(item[1])
            block["span"] = min(len(symbols) - 1, 2)
            block["start"] = block_beats[0][2]
            block["beats"] = [(item[1], item[2]) for item in block_beats]
            position += block["length"]

        # descriptors ahead of their blocks
        descriptor_at = {}
        for number, block in enumerate(self.plan):
            owner = max(block["first"], number - block["ahead"])
            descriptor_at.setdefault(owner, []).append(number)

        last_beat = {}
        for index, item in enumerate(self.items):
            if item[0] == "beat":
                last_beat[item[1].index] = index

        sym = []
        header_position = {}
        for index, item in enumerate(self.items):
            if item[0] == "word":
                sym.append((item[1], 1, 0))
            elif item[0] == "header":
                header_position[item[1].index] = len(sym)
                sym.append((item[1].header, 1, 0))
            else:
                plan = item[1]
                number = first_beat.get(id(item))
                if number is not None:
                    for queued in descriptor_at.get(number, []):
                        block = self.plan[queued]
                        sym.append((descriptor_word(block["length"], block["span"], block["start"]), 1, 0))
                    for word in self.hooks.get(number, []):
                        sym.append((word, 1, 0))
                tdata, lane_valid, bits = plan.beats[item[2]]
                tlast = 1 if last_beat[plan.index] == index else 0
                sym.append((tdata, lane_valid << 1, tlast))

        # PT-RS sets in symbol order, gated
        ptrs = []
        floor = 0
        for plan in self.symbols:
            if not plan.ptrs or plan.index not in header_position:
                continue
            gate = plan.gate
            if gate == "late":
                gate = header_position[plan.index]
            elif gate == "early":
                gate = 0
            elif isinstance(gate, tuple):
                gate = header_position[gate[0].index] + gate[1]
            gate = max(gate, floor)
            floor = gate
            for number, data in enumerate(plan.ptrs_data):
                ptrs.append((data, int(number == len(plan.ptrs_data) - 1), gate))

        # one packet a block
        fb = []
        rng = random.Random(self.rng.getrandbits(32))
        for number, block in enumerate(self.plan):
            if block["feedback"] == "release":
                fb.append((number, 0, 1, 1))
                continue
            # a long packet has two beats beyond its block, which the top drops
            beats = len(block["beats"]) + (2 if block["feedback"] == "long" else 0)
            for beat in range(beats):
                if beat < len(block["beats"]):
                    plan, offset = block["beats"][beat]
                    tdata, lane_valid, bits = plan.beats[offset]
                    words = 0
                    for lane in range(4):
                        if lane_valid >> lane & 1:
                            words |= extrinsic_word(rng, bits[lane]) << (48 * lane)
                else:
                    lane_valid = 0xF
                    words = rng.getrandbits(192)
                fb.append((number, words, lane_valid << 1, int(beat == beats - 1)))
        return sym, ptrs, fb


def extrinsic_word(rng, bits):
    word = 0
    for k, bit in enumerate(bits):
        draw = rng.random()
        if draw < 0.005:
            magnitude = -rng.randint(1, 8)
        elif draw < 0.1:
            magnitude = rng.randint(6, 30)
        else:
            magnitude = 32
        value = max(-32, min(31, magnitude if bit == 0 else -magnitude))
        word |= (value & 63) << (6 * k)
    return word


# cases

def case_workload():
    case = Case("workload", 101)
    case.params(40, 31)
    # one wide symbol so that the measured burst has no variance writes inside it
    case.symbol(modulation=1, groups=256, beats=1728, ptrs=True, gate="early", noise=0.25)
    case.fill(200, 400, feedback="release")

    case.symbol(modulation=0, groups=40)
    case.symbol(modulation=1, groups=50, ptrs=True)
    case.params(32, 24)
    case.symbol(modulation=0, groups=30, scale=12)
    case.symbol(modulation=1, groups=40, ptrs=True, scale=20)
    case.fill(12, 120)
    return case


def case_latency():
    case = Case("latency", 102)
    case.params(24, 31)
    case.symbol(modulation=1, groups=10, beats=30, ptrs=True, gate="early")
    case.blocks([3, 5, 8, 14])
    return case


def case_backpressure():
    case = Case("backpressure", 103)
    case.params(36, 28)
    case.symbol(modulation=0, groups=30, ptrs=True, gate="early")

    # new parameters after a header reach the next header and later variance writes only
    second = case.symbol(modulation=1, groups=40, skip=(7, 21), data=False)
    case.params(20, 12)
    case.data(second)
    case.symbol(modulation=0, groups=24, ptrs=True, scale=14)
    fourth = case.symbol(modulation=1, groups=36, holes=0.03, config=False, data=False)
    case.configure(fourth, 4, [parameter_word(90, 20)])
    case.data(fourth)

    # groups of 1 to 31 elements a slice and one of 33, so that every refinement count and the
    # accumulator's limit occur, beside noise of 1 to 8, zero phase and outlying elements
    case.symbol(modulation=0, groups=32, ptrs=True, re_counts=[2 * n for n in range(1, 32)] + [66],
                noise_values={group: group + 1 for group in range(8)},
                chunk_stats={chunk: (4, 0, 0) for chunk in range(16)},
                outliers=[(2047, 0), (1920, -1920), (-1920, 2047), (-1913, -2048)])
    case.fill(8, 70, ahead=1)
    for block in case.plan[1::5]:
        block["feedback"] = "long"
    return case


def case_ptrs_variants():
    case = Case("ptrs_variants", 104)
    case.params(48, 31)
    case.symbol(modulation=1, groups=20, ptrs=True, gate="early", phase_sigma=0.015)
    case.symbol(modulation=0, groups=20)
    late = case.symbol(modulation=1, groups=20, ptrs=True, gate="late", phase_sigma=0.05,
                       zero_chunks=(3,), missing_chunks=(6,))
    # the next PT-RS set arrives while the kept bank still serves a symbol
    kept = case.symbol(modulation=0, groups=20, config=False, data=False)
    early = case.symbol(modulation=1, groups=22, ptrs=True, gate=(late, 1), phase_sigma=0.03,
                        missing_chunks=(10,), config=False, data=False)
    case.configure(kept)
    case.data(kept)
    case.configure(early)
    case.data(early)
    case.symbol(modulation=0, groups=20, scale=20)

    # every chunk count from 1 to 255 over two wide symbols, and a chunk whose phase variance
    # saturates, with an ici_factor that saturates the ICI variance of its groups
    case.params(200, 31)
    case.symbol(modulation=1, groups=256, beats=16, ptrs=True,
                chunk_counts={chunk: chunk + 1 for chunk in range(128)},
                chunk_stats={5: (6, 0, 18000)})
    case.symbol(modulation=0, groups=256, beats=16, ptrs=True,
                chunk_counts={chunk: chunk + 128 for chunk in range(128)})
    case.fill(10, 45)
    return case


def case_illegal():
    case = Case("illegal", 105)
    blank = [0, 0, 0, 0]

    # noise word before any header
    case.word(noise_word(0, [4000] * 4, [4000] * 4, 0xF))
    case.params(30, 31)
    first = case.symbol(modulation=1, groups=20, ptrs=True, gate="early", data=False)
    case.word(header_word(first.parity, 0, 8, 20, 0))
    case.word((5 << 124) | header_word(1 - first.parity, 0, 40, 20, 0) & ((1 << 124) - 1))
    case.data(first, 25)
    case.word(0)
    case.data(first)
    case.blocks([12, 13], ahead=1)
    case.hook(0, [descriptor_word(0, 0, 0)])
    case.fill(10, 16)

    # descriptors queued four deep, then a fifth
    second = case.symbol(modulation=0, groups=22, data=False, config=False)
    case.word(parameter_word(200, 0))
    case.configure(second)
    case.word(header_word(second.parity ^ 1, 1, 30, 0, 0))
    case.word(header_word(second.parity ^ 1, 1, 30, 300, 0))
    case.data(second)
    case.blocks([9, 9, 9, 9], ahead=3)
    first_of_four = len(case.plan) - 4
    case.hook(first_of_four, [descriptor_word(7, 0, 0)])
    case.fill(9, 14)

    # beat with no descriptor, then bad noise bases
    third = case.symbol(modulation=1, groups=21, data=False, holes=0.05)
    case.word(noise_word(6, [4095] * 4, [4095] * 4, 0xF))
    case.word(noise_word(24, [4095] * 4, [4095] * 4, 0xF))
    case.word(noise_word(252, blank, blank, 0xF))
    case.data(third, 1, dropped=True)
    case.data(third)
    case.fill(11, 20)
    case.word((15 << 124) | (1 << 123) - 1)

    fourth = case.symbol(modulation=0, groups=20, data=False)
    case.word(header_word(fourth.parity, 1, 8, 16, 0))
    case.data(fourth)
    case.fill(10, 30)
    return case


def case_release():
    case = Case("release", 106)
    case.params(28, 31)
    case.symbol(modulation=1, groups=16, beats=48, ptrs=True, gate="early")
    case.symbol(modulation=0, groups=10, beats=30)
    case.symbol(modulation=1, groups=12, beats=36, ptrs=True)
    case.symbol(modulation=0, groups=14, beats=42)
    case.symbol(modulation=1, groups=16, beats=48, ptrs=True)
    case.symbol(modulation=0, groups=8, beats=24)
    case.symbol(modulation=1, groups=10, beats=30)
    case.blocks([20, 20, 18, 62, 20, 40, 61, 17],
                ["fb", "release", "release", "fb", "fb", "fb", "release", "fb"])
    return case


def case_boundaries():
    case = Case("boundaries", 107)
    case.params(44, 31)
    sizes = [39, 34, 28, 30, 24, 36, 10, 12]
    groups = [13, 12, 10, 10, 8, 12, 4, 4]
    for number, (size, count) in enumerate(zip(sizes, groups)):
        case.symbol(modulation=number % 2, groups=count, beats=size, ptrs=number % 2 == 0,
                    gate="early" if number == 0 else "late")
    # ends at odd beat counts leave the last beat on an even slot
    case.blocks([25, 26, 22, 67, 1, 13, 49, 9, 1])
    return case


def case_review1():
    case = Case("review1", 108)
    case.params(64, 31)
    first = case.symbol(modulation=1, groups=20, ptrs=True, gate="early", phase_sigma=0.015)
    case.symbol(modulation=1, groups=20)
    case.symbol(modulation=1, groups=20, ptrs=True, gate=(first, 1), phase_sigma=0.06)
    case.symbol(modulation=0, groups=20)
    case.fill(15, 40)
    return case


def case_review2():
    case = Case("review2", 109)
    case.params(32, 31)
    case.symbol(modulation=1, groups=20, beats=60, ptrs=True, gate="early")
    case.blocks([30, 30])
    for number in range(2):
        case.symbol(modulation=number % 2, groups=4)
        case.fill(12, 12)
        case.symbol(modulation=1, groups=12, ptrs=number % 2 == 1)
        case.fill(14, 22)
    return case


def case_review4():
    case = Case("review4", 110)
    case.params(20, 31)
    case.symbol(modulation=1, groups=10, beats=30, ptrs=True, gate="early")
    case.symbol(modulation=0, groups=8, beats=20)
    case.symbol(modulation=1, groups=10, beats=30)
    case.symbol(modulation=0, groups=10, beats=30, ptrs=True)
    case.symbol(modulation=1, groups=8, beats=24)
    case.symbol(modulation=0, groups=8, beats=24)
    case.blocks([20, 40, 20, 30, 30, 18])
    return case


def case_review5():
    case = Case("review5", 111)
    case.params(36, 31)
    case.symbol(modulation=1, groups=80, ptrs=True, gate="early")
    case.fill(25, 45)
    return case


def case_reset_a():
    case = Case("reset_a", 112)
    case.params(60, 20)
    case.symbol(modulation=1, groups=16, ptrs=True, gate="early", phase_sigma=0.05)
    case.symbol(modulation=0, groups=14)
    case.symbol(modulation=1, groups=16, ptrs=True, phase_sigma=0.05)
    case.fill(10, 30)
    return case


def case_reset_b():
    # the first header repeats reset_a's last parity and takes the reset defaults
    case = Case("reset_b", 113, parity=0)
    case.symbol(modulation=1, groups=16)
    case.symbol(modulation=0, groups=12, ptrs=True, gate="early")
    case.symbol(modulation=1, groups=14)
    case.fill(10, 30)
    return case


def case_header_at_once():
    # a two-pass block, then a single-pass block over the next three symbols that waits for the
    # older block's replay, the second time with an older block longer than the credits
    # the middle symbol has pt-rs of its own, because a rewritten noise alone would not show in a
    # second pass that uses the refined noise
    case = Case("header_at_once", 114)
    case.params(40, 31)
    for older, groups in ((40, 14), (150, 50)):
        case.symbol(modulation=1, groups=groups, beats=older, ptrs=True, phase_sigma=0.02)
        case.symbol(modulation=0, groups=4, beats=8)
        case.symbol(modulation=1, groups=8, beats=8, ptrs=True, phase_sigma=0.1)
        case.symbol(modulation=0, groups=6, beats=16)
        case.blocks([older, 22, 10])
    return case


def case_end_switch_only():
    case = Case("end_switch_only", 115)
    case.params(24, 31)
    case.symbol(modulation=1, groups=10, beats=30, ptrs=True, gate="early")
    case.symbol(modulation=0, groups=12, beats=36)
    case.blocks([30, 20, 16])
    return case


def case_stalling_decoder():
    # the second block's packet waits for the first block's replay, which outlasts the
    # credits, while the third block's first pass still streams
    case = Case("stalling_decoder", 116)
    case.params(32, 31)
    case.symbol(modulation=1, groups=200, beats=550, ptrs=True, gate="early")
    case.blocks([140, 10, 400])
    case.symbol(modulation=0, groups=20, beats=60)
    case.fill(15, 30)
    return case


def case_small_decoder_buffer():
    # a long two-pass block and short ones behind it, so that a decoder buffer of three
    # blocks fills while the long block's packet is still due
    case = Case("small_decoder_buffer", 117)
    case.params(32, 31)
    case.symbol(modulation=1, groups=80, beats=200, ptrs=True, gate="early")
    case.blocks([150, 10, 10, 10, 10, 10])
    case.symbol(modulation=0, groups=30, beats=90)
    case.blocks([10, 10, 10, 60])
    return case


def case_kept_from_next_header():
    # the first pt-rs symbol after reset has a large phase variance, which the next symbol
    # takes from the kept bank
    case = Case("kept_from_next_header", 118)
    case.params(96, 31)
    case.symbol(modulation=1, groups=16, beats=48, ptrs=True, gate="early", phase_sigma=0.1)
    case.symbol(modulation=1, groups=16, beats=48, phase_sigma=0.1)
    case.symbol(modulation=0, groups=12, beats=36, ptrs=True, phase_sigma=0.08)
    case.symbol(modulation=0, groups=12, beats=36, phase_sigma=0.08)
    case.fill(12, 36)
    return case


def case_replay_gap():
    # one-beat blocks between longer ones, whose only feedback item is also their last and
    # meets first-pass items in its buffer bank
    case = Case("replay_gap", 119)
    case.params(32, 31)
    case.symbol(modulation=1, groups=40, beats=120, ptrs=True, gate="early")
    case.blocks([1, 1, 6, 1, 2, 1, 9, 1, 1, 14, 1, 3, 1, 20, 1, 1, 8, 1, 5, 1, 1, 12, 1, 27])
    case.symbol(modulation=0, groups=40, beats=120)
    case.blocks([1, 7, 1, 1, 15, 1, 2, 1, 30, 1, 4, 1, 1, 11, 1, 6, 1, 1, 34])
    return case


def case_feedback_spacing():
    # groups of 16 resource elements, so that every beat of a block lies in one group
    case = Case("feedback_spacing", 120)
    case.params(16, 31)
    case.symbol(modulation=1, groups=4, ptrs=True, gate="early", re_counts=[16] * 4)
    case.symbol(modulation=0, groups=6, re_counts=[16] * 6)
    case.blocks([8] * 10)
    return case


def case_forward_over_clear():
    # one group a symbol and released blocks in between, so that each slice's running sum
    # still names the group when the next symbol of its bank rewrites it
    case = Case("forward_over_clear", 121)
    case.params(20, 31)
    feedback = ["fb", "release", "fb", "release", "fb", "release", "fb"]
    for number in range(len(feedback)):
        case.symbol(modulation=number // 2 % 2, groups=1, beats=8, ptrs=number == 0, gate="early")
    case.blocks([8] * len(feedback), feedback)
    return case


def case_ring_room():
    # three blocks of 700 beats hold more than the ring, so that the third waits for room
    case = Case("ring_room", 122)
    case.params(32, 31)
    case.symbol(modulation=1, groups=256, beats=1100, ptrs=True, gate="early")
    case.symbol(modulation=0, groups=256, beats=1100)
    case.blocks([700, 700, 700, 100])
    return case


def case_window_edges():
    # 64-qam at zero phase with the noise of every group set, and elements where a corner
    # point of the window or a near tie of two columns decides an llr: beside the corner
    # points (7, 7) and (-5, 7) at the smallest variances, and just above -4 at the largest
    case = Case("window_edges", 123)
    case.params(0, 31)
    step = 1 / 16
    corner_right = [(6, 7), (6 + step, 7), (6 - step, 7), (6, 7 - step)]
    corner_left = [(-4, 7), (-6, 7), (-4 - step, 7), (-6 + step, 7)]
    column_tie = [(-4 + step, step), (-4 + step, 3 * step), (-4 + 2 * step, step),
                  (-4 + 2 * step, 5 * step)]
    noise = [4, 5, 6, 7, 16, 21, 26, 31, 2048, 2730, 3412, 4095]
    points = corner_right * 4 + corner_left * 4 + column_tie * 4
    case.symbol(modulation=0, groups=12, ptrs=True, gate="early", scale=255, re_counts=[8] * 12,
                noise_values=dict(enumerate(noise)),
                chunk_stats={chunk: (4, 0, 0) for chunk in range(6)},
                outliers=[(to_fixed(i), to_fixed(q)) for i, q in points])
    case.fill(8, 20)
    return case


def case_interleaved_groups():
    # each group first takes more elements a slice than the accumulator counts, then the
    # groups take turns, so that feedback reads saturated words of bank 1 from the macro
    case = Case("interleaved_groups", 124, parity=1)
    case.params(0, 31)
    order = [group for group in range(4) for _ in range(64)] + [0, 0, 1, 1, 2, 2, 3, 3] * 8
    case.symbol(modulation=0, groups=4, re_groups=order)
    case.fill(20, 40)
    return case


def case_ring_exactly_full():
    # one block short of an exactly full ring, with the oldest live block on an odd slot
    case = Case("ring_exactly_full", 125)
    case.symbol(modulation=1, groups=8, beats=2048, scale=20)
    case.blocks([1, 2047], ["release", "fb"], ahead=1)
    case.symbol(modulation=0, groups=8, beats=1, scale=24)
    case.blocks([1])
    return case


def case_reciprocal_table():
    # every chunk count from 1 to 255 over two wide symbols with elements in every chunk's
    # groups, and statistics for which RC8(count) one larger or one smaller moves the phase
    # variance by 32 or more, so that every entry of the reciprocal table reaches m_llr
    case = Case("reciprocal_table", 126)
    case.params(64, 31)
    for modulation, first in ((1, 1), (0, 128)):
        stats = {}
        for chunk in range(128):
            count = first + chunk
            stats[chunk] = (count,) + reciprocal_stats(count, 1 if chunk % 2 else -1)
        case.symbol(modulation=modulation, groups=256, re_counts=[2] * 256, ptrs=True,
                    gate="early" if first == 1 else "late", scale=64, chunk_stats=stats)
    case.fill(20, 60)
    return case


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "backpressure": case_backpressure,
    "ptrs_variants": case_ptrs_variants,
    "illegal": case_illegal,
    "release": case_release,
    "boundaries": case_boundaries,
    "review1": case_review1,
    "review2": case_review2,
    "review4": case_review4,
    "review5": case_review5,
    "reset_a": case_reset_a,
    "reset_b": case_reset_b,
    "header_at_once": case_header_at_once,
    "end_switch_only": case_end_switch_only,
    "stalling_decoder": case_stalling_decoder,
    "small_decoder_buffer": case_small_decoder_buffer,
    "kept_from_next_header": case_kept_from_next_header,
    "replay_gap": case_replay_gap,
    "feedback_spacing": case_feedback_spacing,
    "forward_over_clear": case_forward_over_clear,
    "ring_room": case_ring_room,
    "window_edges": case_window_edges,
    "interleaved_groups": case_interleaved_groups,
    "ring_exactly_full": case_ring_exactly_full,
    "reciprocal_table": case_reciprocal_table,
}


# vector files

def hex_lines(values, digits):
    if not values:
        return "0" * digits + "\n"
    return "".join("%0*x\n" % (digits, value) for value in values)


def render(sym, ptrs, fb, first_pass, second_pass):
    sym_values = [tlast << 133 | tuser << 128 | tdata for tdata, tuser, tlast in sym]
    ptrs_values = [gate << 65 | last << 64 | data for data, last, gate in ptrs]
    fb_values = [(block & 0xFFF) << 200 | tlast << 199 | tuser << 194 | tdata
                 for block, tdata, tuser, tlast in fb]
    expected = [[(block & 0xFFF) << 200 | tlast << 199 | tuser << 193 | tdata
                 for block, tlast, tuser, tdata in beats] for beats in (first_pass, second_pass)]
    counts = [len(sym_values), len(ptrs_values), len(fb_values), len(expected[0]), len(expected[1])]
    return {
        "counts.hex": "".join("%08x\n" % count for count in counts),
        "sym.hex": hex_lines(sym_values, 34),
        "ptrs.hex": hex_lines(ptrs_values, 22),
        "fb.hex": hex_lines(fb_values, 53),
        "exp1.hex": hex_lines(expected[0], 53),
        "exp2.hex": hex_lines(expected[1], 53),
    }


def generate(name, window=WINDOW, check_orders=True):
    """File name to text of every vector file of one case, and the model's counters."""
    case = CASES[name]()
    sym, ptrs, fb = case.build()
    fb_input = [(tdata, tuser, tlast) for block, tdata, tuser, tlast in fb]
    first_pass, second_pass, stats = run_top(sym, ptrs, fb_input, window)
    if check_orders:
        # feedback taken as late or as early as allowed must not change a bit
        for order in ORDERS[1:]:
            other = run_top(sym, ptrs, fb_input, window, order, seed=7)
            if other[:2] != (first_pass, second_pass):
                raise ModelError("%s: outputs depend on feedback timing (%s)" % (name, order))
    return render(sym, ptrs, fb, first_pass, second_pass), stats


def main():
    parser = argparse.ArgumentParser(description="Write the bench's vector folders.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder that holds the case folders")
    parser.add_argument("--window", type=int, default=WINDOW, choices=(8, 12, 16, 20))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    for name in args.cases or CASES:
        files, stats = generate(name, args.window)
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
        if not args.quiet:
            counts = [int(line, 16) for line in files["counts.hex"].split()]
            summary = ", ".join("%s %d" % item for item in sorted(stats.items()))
            print("%-14s sym %5d ptrs %4d fb %5d exp1 %5d exp2 %5d  %s" % (name, *counts, summary))


if __name__ == "__main__":
    main()
