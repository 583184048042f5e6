#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model."""

import argparse
import filecmp
import math
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import maule_model as model
from maule_model import (
    EVENT_AHB_RESET,
    EVENT_APPLY,
    EVENT_CLEAR_STATUS,
    EVENT_CORE_RESET,
    EVENT_END,
    EVENT_REALIGN,
    LANE_PIXELS,
    LANES,
    PIXEL_LANE,
    PIXEL_X,
    PIXEL_Y,
    PIXELS,
    Event,
    SourceWord,
)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SCRATCH = ROOT / "build" / "model" / "cases"

FRAME_PERIOD = 32
FRAME_OFFSET = 8
TRAINING_PATTERN = 0xA5

FLAG_JITTER = 1 << 3
OVERFLOW_SHIFT = 4
STOP_SHIFT = 8

# rst_n falls while test_mode is 1, which bypasses the reset synchronizers. The model sees an
# ordinary rst_n event.
EVENT_TEST_MODE_RESET = 0x6


# pixel centres in pixel pitches
PIXEL_POSITION = tuple((PIXEL_X[i] / 2.0, PIXEL_Y[i] * math.sqrt(3.0) / 2.0) for i in range(PIXELS))


class Stream:
    """Sample streams of the 19 pixels with per-lane valid, frame and training bits."""

    def __init__(self, words, pedestal=20.0, noise=0.0, seed=1):
        self.words = words
        self.rng = random.Random(seed)
        self.pedestal = [[float(pedestal)] * (2 * words) for _ in range(PIXELS)]
        self.signal = [[0.0] * (2 * words) for _ in range(PIXELS)]
        self.noise = noise
        self.valid = [[True] * LANES for _ in range(words)]
        self.frame = [[False] * LANES for _ in range(words)]
        self.errors = [[0] * LANES for _ in range(words)]

    def mark_frames(self, offset=FRAME_OFFSET, period=FRAME_PERIOD):
        for w in range(offset, self.words, period):
            self.frame[w] = [True] * LANES

    def set_pedestal(self, pixel, first_sample, level):
        for n in range(first_sample, 2 * self.words):
            self.pedestal[pixel][n] = float(level)

    def add_pulse(self, pixel, time, amplitude, width=0.0):
        """A single-sample pulse at an integer time, or a Gaussian one of the given sigma."""
        if width <= 0.0:
            if 0 <= time < 2 * self.words:
                self.signal[pixel][int(time)] += amplitude
            return
        reach = int(math.ceil(3.5 * width))
        for n in range(int(math.floor(time)) - reach, int(math.ceil(time)) + reach + 1):
            if 0 <= n < 2 * self.words:
                self.signal[pixel][n] += amplitude * math.exp(-0.5 * ((n - time) / width) ** 2)

    def add_shower(self, time, angle, centre, length, width, peak, gradient, pulse_width=0.8):
        """Elongated Gaussian image along angle (degrees); gradient in samples per pitch along it."""
        theta = math.radians(angle)
        cos_theta = math.cos(theta)
        sin_theta = math.sin(theta)
        for pixel, (x, y) in enumerate(PIXEL_POSITION):
            along = (x - centre[0]) * cos_theta + (y - centre[1]) * sin_theta
            across = -(x - centre[0]) * sin_theta + (y - centre[1]) * cos_theta
            amplitude = peak * math.exp(-0.5 * ((along / length) ** 2 + (across / width) ** 2))
            if amplitude >= 0.5:
                self.add_pulse(pixel, time + gradient * along, amplitude, pulse_width)

    def add_night_sky(self, rate, amplitude=(6.0, 16.0)):
        for pixel in range(PIXELS):
            for n in range(2 * self.words):
                if self.rng.random() < rate:
                    self.add_pulse(pixel, n + self.rng.random(), self.rng.uniform(*amplitude), 0.7)

    def set_invalid(self, word, lanes=range(LANES), errors=None):
        for lane in lanes:
            self.valid[word][lane] = False
            if errors:
                self.errors[word][lane] = errors.get(lane, 0)

    def source_words(self, pattern=TRAINING_PATTERN):
        result = []
        for w in range(self.words):
            samples = []
            for pixel in range(PIXELS):
                lane = PIXEL_LANE[pixel]
                if self.valid[w][lane]:
                    pair = []
                    for n in (2 * w, 2 * w + 1):
                        level = self.pedestal[pixel][n] + self.signal[pixel][n]
                        if self.noise:
                            level += self.rng.gauss(0.0, self.noise)
                        pair.append(max(0, min(255, int(round(level)))))
                    samples.append(tuple(pair))
                else:
                    local = LANE_PIXELS[lane].index(pixel)
                    error = self.errors[w][lane] >> (16 * local)
                    samples.append((pattern ^ (error & 0xFF), pattern ^ ((error >> 8) & 0xFF)))
            result.append(SourceWord(tuple(self.valid[w]), tuple(self.frame[w]), tuple(samples)))
        return result


@dataclass
class Case:
    name: str
    stream: Stream
    skews: tuple = (0, 0, 0, 0)
    writes: list = field(default_factory=list)
    events: list = field(default_factory=list)
    jitter: bool = False
    stopped_lane: int = None
    result: object = None
    words: list = None

    def run(self, hypotheses):
        self.words = self.stream.source_words()
        events = [Event(EVENT_CORE_RESET if event.kind == EVENT_TEST_MODE_RESET else event.kind, event.word)
                  for event in self.events]
        self.result = model.run(self.words, self.skews, self.writes, events, hypotheses)
        return self.result

    def flags(self):
        status = self.result.status
        overflow = sum(int(bit) << lane for lane, bit in enumerate(status.overflow))
        value = status.flags() | (overflow << OVERFLOW_SHIFT)
        if self.jitter:
            value |= FLAG_JITTER
        if self.stopped_lane is not None:
            value |= 1 << (STOP_SHIFT + self.stopped_lane)
        return value

    def valid_traces(self):
        for segment in self.result.segments:
            for t, primitive in enumerate(segment.primitives):
                if primitive & 0x8000:
                    yield segment, t, primitive, segment.traces[t]


def gradient_writes(values):
    return [(model.ADDRESS_GRADIENT + 4 * h, value & 0xFF) for h, value in enumerate(values)]


def random_showers(stream, rng, first_word, last_word, spacing=(12, 40), peak=(40.0, 255.0),
                   gradient=(-3.0, 3.0)):
    """Showers at random angles, sizes and gradients between two word indices."""
    w = first_word + rng.randint(0, spacing[0])
    while w < last_word:
        angle = rng.uniform(0.0, 180.0)
        stream.add_shower(
            time=2 * w + rng.random(),
            angle=angle,
            centre=(rng.uniform(-0.8, 0.8), rng.uniform(-0.7, 0.7)),
            length=rng.uniform(1.0, 2.2),
            width=rng.uniform(0.45, 0.9),
            peak=rng.uniform(*peak),
            gradient=rng.uniform(*gradient),
        )
        w += rng.randint(*spacing)


# cases

def marker(index):
    return FRAME_OFFSET + FRAME_PERIOD * index


def case_workload():
    words = 2400
    rng = random.Random(101)
    stream = Stream(words, noise=1.2, seed=102)
    for pixel in range(PIXELS):
        stream.set_pedestal(pixel, 0, 16 + rng.randint(0, 8))
    stream.mark_frames()
    stream.add_night_sky(0.004)
    random_showers(stream, rng, 24, words - 8, gradient=(-5.0, 5.0))
    return Case("workload", stream, writes=[(model.ADDRESS_PATCH_THRESHOLD, 1200)])


UNIFORM_AMPLITUDES = (100, 140, 200, 99, 235, 100, 160, 120)


def case_uniform():
    stream = Stream(80 + 24 * len(UNIFORM_AMPLITUDES) + 40, pedestal=20.0)
    stream.mark_frames()
    for index, amplitude in enumerate(UNIFORM_AMPLITUDES):
        sample = 2 * (80 + 24 * index) + index % 2
        for pixel in range(PIXELS):
            stream.add_pulse(pixel, sample, amplitude)
    writes = [(model.ADDRESS_PATCH_THRESHOLD, 19 * 100)] + gradient_writes([0] * model.MAX_HYPOTHESES)
    return Case("uniform", stream, writes=writes, stopped_lane=0)


AXIS_ANGLES = (0, 45, 90, 135, 15, 30, 60, 75, 105, 120, 150, 165)


def case_axes():
    rng = random.Random(301)
    spacing = 22
    first = 90
    stream = Stream(first + spacing * 2 * len(AXIS_ANGLES) + 20, noise=0.8, seed=302)
    stream.mark_frames()
    stream.add_night_sky(0.002)
    for index in range(2 * len(AXIS_ANGLES)):
        angle = AXIS_ANGLES[index % len(AXIS_ANGLES)]
        centre = (0.0, 0.0) if index < len(AXIS_ANGLES) else (rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3))
        stream.add_shower(2 * (first + spacing * index) + 0.5 * (index % 2), angle, centre,
                          length=1.6, width=0.45, peak=200.0, gradient=0.0)
    return Case("axes", stream, writes=[(model.ADDRESS_PATCH_THRESHOLD, 1200)], stopped_lane=1)


def case_gradients():
    rng = random.Random(401)
    stream = Stream(560, noise=1.0, seed=402)
    stream.mark_frames()
    w = 80
    index = 0
    while w < 540:
        gradient = (6.0, -6.0, 2.0, -2.0)[index % 4]
        stream.add_shower(2 * w + 0.5 * (index % 2), rng.uniform(0.0, 180.0),
                          (rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3)),
                          length=2.0, width=0.6, peak=rng.uniform(120.0, 230.0),
                          gradient=gradient, pulse_width=1.0)
        w += 20
        index += 1
    writes = [
        (model.ADDRESS_PIXEL_THRESHOLD, 60),
        (model.ADDRESS_PATCH_THRESHOLD, 1500),
        (model.ADDRESS_BASELINE, (255 << 8) | 7),
    ] + gradient_writes([0x80, 0x7F, 0x01, 0xFF, 0x40, 0xC0])
    return Case("gradients", stream, writes=writes, stopped_lane=2)


THRESHOLD_PIXEL = 235
THRESHOLD_PATCH = 985
THRESHOLD_EVENTS = (
    # pulse amplitudes by pixel, and the best window they must give
    ({0: 250, 1: 250, 2: 250, 3: 235}, 985),
    ({0: 250, 1: 250, 2: 250, 3: 234}, 750),
    ({0: 250, 1: 250, 2: 249, 3: 236}, 985),
    ({0: 250, 1: 250, 2: 249, 3: 235}, 984),
    ({7: 250, 8: 250, 9: 250, 18: 235}, 985),
    ({7: 250, 8: 250, 9: 249, 18: 235}, 984),
    ({15: 250, 16: 250, 5: 250, 13: 235}, 750),
    ({15: 250, 16: 250, 5: 250, 14: 235}, 985),
)


THRESHOLD_FIRST = 80
THRESHOLD_SPACING = 24

# Each pixel alone and then every pair of pixels, with nothing else over threshold. A pulse of four
# samples at 250 makes any single cleaned pixel trigger, so one wrong neighbour relation changes
# the lines. Steps are 8 words apart, which keeps the integrals and windows of two steps apart.
PAIR_PULSE = 250
PAIR_SPACING = 8
PAIR_FIRST = THRESHOLD_FIRST + THRESHOLD_SPACING * 2 * len(THRESHOLD_EVENTS)
PAIR_STEPS = tuple((i,) for i in range(PIXELS)) + tuple(
    (i, j) for i in range(PIXELS) for j in range(i + 1, PIXELS))

# An invalid word on every lane, then a pulse in sample 0 of the next word, which must not seed the
# baselines again. A wide pulse on all pixels 8 words later shows any baseline that moved.
RESEED_INVALID = PAIR_FIRST + PAIR_SPACING * len(PAIR_STEPS) + 8
RESEED_CHECK = RESEED_INVALID + 8


def add_wide_pulse(stream, pixel, word, amplitude):
    for n in range(2 * word, 2 * word + 4):
        stream.add_pulse(pixel, n, amplitude)


def case_thresholds():
    stream = Stream(RESEED_CHECK + 40, pedestal=5.0)
    stream.mark_frames()
    for index in range(2 * len(THRESHOLD_EVENTS)):
        amplitudes, _ = THRESHOLD_EVENTS[index % len(THRESHOLD_EVENTS)]
        sample = 2 * (THRESHOLD_FIRST + THRESHOLD_SPACING * index) + index // len(THRESHOLD_EVENTS)
        for pixel, amplitude in amplitudes.items():
            stream.add_pulse(pixel, sample, amplitude)

    for index, pixels in enumerate(PAIR_STEPS):
        for pixel in pixels:
            add_wide_pulse(stream, pixel, PAIR_FIRST + PAIR_SPACING * index, PAIR_PULSE)

    stream.set_invalid(RESEED_INVALID)
    for pixel in range(PIXELS):
        stream.add_pulse(pixel, 2 * RESEED_INVALID + 2, PAIR_PULSE)
        add_wide_pulse(stream, pixel, RESEED_CHECK, PAIR_PULSE)

    writes = [
        (model.ADDRESS_PIXEL_THRESHOLD, THRESHOLD_PIXEL),
        (model.ADDRESS_PATCH_THRESHOLD, THRESHOLD_PATCH),
    ] + gradient_writes([0] * model.MAX_HYPOTHESES)
    return Case("thresholds", stream, writes=writes, stopped_lane=3)


def case_pedestal():
    rng = random.Random(501)
    stream = Stream(marker(12) + 260, pedestal=40.0, noise=1.0, seed=502)
    stream.mark_frames()
    for pixel in range(10):
        stream.set_pedestal(pixel, 2 * 150, 48)
    for pixel in range(10, PIXELS):
        stream.set_pedestal(pixel, 2 * 300, 25)

    reset = marker(11) + 4
    clear = marker(16) + 4
    for first_word in (marker(0), marker(12)):
        stream.add_shower(2 * (first_word + 30), 60.0, (0.2, 0.0), 1.8, 0.7, 250.0, 1.0)
    random_showers(stream, rng, marker(0) + 80, reset - 10, spacing=(20, 40))
    random_showers(stream, rng, marker(12) + 70, clear - 56, spacing=(20, 40))
    random_showers(stream, rng, clear + 20, stream.words - 10, spacing=(20, 40))
    events = [Event(EVENT_TEST_MODE_RESET, reset), Event(EVENT_CLEAR_STATUS, clear)]
    return Case("pedestal", stream, events=events)


# Low thresholds and steep gradients, so that a core that came back on the defaults after rst_n misses
# most lines. BASELINE and TRAINING stay at their defaults, because the core runs on defaults until the
# reissue lands.
RESET_WRITES = [
    (model.ADDRESS_PIXEL_THRESHOLD, 0x1E),
    (model.ADDRESS_PATCH_THRESHOLD, 0x96),
] + gradient_writes([0xFF, 0xE3, 0x18, 0xC8, 0x30, 0xB0])


def case_reset_core():
    rng = random.Random(601)
    stream = Stream(marker(14) + 200, noise=1.2, seed=602)
    stream.mark_frames()
    stream.add_night_sky(0.003)
    first_reset = marker(6) + 4
    second_reset = marker(13) + 4
    random_showers(stream, rng, 16, first_reset, spacing=(8, 16))
    random_showers(stream, rng, marker(7) + 8, second_reset, spacing=(8, 16))
    random_showers(stream, rng, marker(14) + 8, stream.words - 8, spacing=(8, 16))

    # hresetn alone between the APPLY and the second rst_n, which must still bring the reissue
    events = [
        Event(EVENT_CORE_RESET, first_reset),
        Event(EVENT_APPLY, marker(10) + 4),
        Event(EVENT_AHB_RESET, marker(11) + 4),
        Event(EVENT_CORE_RESET, second_reset),
    ]
    return Case("reset_core", stream, writes=list(RESET_WRITES), events=events)


def case_reset_ahb():
    rng = random.Random(701)
    stream = Stream(marker(15) + 200, noise=1.2, seed=702)
    stream.mark_frames()
    stream.add_night_sky(0.003)
    first_realign = marker(7) + 4
    second_realign = marker(14) + 4
    random_showers(stream, rng, 16, first_realign - 60, spacing=(14, 30))
    random_showers(stream, rng, marker(8) + 8, second_realign - 60, spacing=(14, 30))
    random_showers(stream, rng, marker(15) + 8, stream.words - 8, spacing=(14, 30))
    events = [
        Event(EVENT_AHB_RESET, marker(4) + 4),
        Event(EVENT_REALIGN, first_realign),
        Event(EVENT_AHB_RESET, marker(11) + 4),
        Event(EVENT_REALIGN, second_realign),
    ]
    writes = [
        (model.ADDRESS_PIXEL_THRESHOLD, 80),
        (model.ADDRESS_PATCH_THRESHOLD, 1200),
        (model.ADDRESS_BASELINE, (20 << 8) | 2),
    ] + gradient_writes([0xE0, 0xF8, 0x08, 0x20, 0x10, 0xF0])
    return Case("reset_ahb", stream, writes=writes, events=events)


APPLY_VALUES = [
    (model.ADDRESS_PIXEL_THRESHOLD, 0x078),
    (model.ADDRESS_PATCH_THRESHOLD, 0x05FF),
    (model.ADDRESS_GRADIENT, 0xD0),
]


def case_apply():
    rng = random.Random(801)
    stream = Stream(marker(9) + 220, noise=1.2, seed=802)
    stream.mark_frames()
    stream.add_night_sky(0.003)
    realign = marker(8) + 4
    random_showers(stream, rng, 16, realign - 60, spacing=(14, 30))
    random_showers(stream, rng, marker(9) + 8, stream.words - 8, spacing=(14, 30))
    events = [Event(EVENT_APPLY, marker(4) + 4), Event(EVENT_REALIGN, realign)]
    return Case("apply", stream, writes=list(APPLY_VALUES), events=events)


def case_skew3():
    rng = random.Random(901)
    stream = Stream(marker(9) + 220, noise=1.2, seed=902)
    stream.mark_frames()
    stream.add_night_sky(0.003)
    realign = marker(8) + 4
    random_showers(stream, rng, 16, realign - 60, spacing=(14, 30))
    random_showers(stream, rng, marker(9) + 8, stream.words - 8, spacing=(14, 30))
    writes = [(model.ADDRESS_BASELINE, 0x0000), (model.ADDRESS_PATCH_THRESHOLD, 1200)]
    return Case("skew3", stream, skews=(0, 1, 3, 2), writes=writes,
                events=[Event(EVENT_REALIGN, realign)], jitter=True)


def case_skew4():
    rng = random.Random(1001)
    stream = Stream(320, noise=1.2, seed=1002)
    stream.mark_frames()
    random_showers(stream, rng, 16, stream.words - 8, spacing=(14, 30))
    return Case("skew4", stream, skews=(4, 0, 4, 4))


TRAINING_ERRORS = (
    # (word, {lane: bits that differ from the pattern})
    (100, {0: (1 << 0) | (1 << 57) | (1 << 111)}),
    (130, {1: (1 << 5) | (1 << 63)}),
    (420, {2: 1 << 32}),
    (440, {3: (1 << 17) | (1 << 40), 0: 1 << 3}),
)
TRAINING_INVALID = (
    (120, (3,)),
    (150, (0, 1, 2, 3)),
    (151, (0, 1, 2, 3)),
    (470, (0, 1, 2, 3)),
    (480, (1,)),
)
TRAINING_LONE_MARKER = marker(8) + 16


def case_training():
    rng = random.Random(1101)
    stream = Stream(marker(9) + 240, noise=1.2, seed=1102)
    stream.mark_frames()
    stream.add_night_sky(0.003)
    for word, errors in TRAINING_ERRORS:
        stream.set_invalid(word, errors.keys(), errors)
    for word, lanes in TRAINING_INVALID:
        stream.set_invalid(word, lanes)
    stream.frame[TRAINING_LONE_MARKER][0] = True
    random_showers(stream, rng, 16, TRAINING_LONE_MARKER - 60, spacing=(14, 30))
    random_showers(stream, rng, marker(9) + 8, stream.words - 8, spacing=(14, 30))
    return Case("training", stream, skews=(0, 2, 2, 2))


# Every VALID pair triggers at PATCH_THRESHOLD 0, so TRIGGER_COUNT rises by one per core cycle and no
# two snapshots read alike. The testbench runs its STATUS_HOLD trials in this traffic, and they end
# about 400 words before it does.
STATUS_HOLD_WORDS = 8000


def case_status_hold():
    stream = Stream(STATUS_HOLD_WORDS, noise=1.0, seed=1202)
    stream.mark_frames()
    return Case("status_hold", stream, writes=[(model.ADDRESS_PATCH_THRESHOLD, 0)])


CASE_BUILDERS = [
    case_workload,
    case_uniform,
    case_axes,
    case_gradients,
    case_thresholds,
    case_pedestal,
    case_reset_core,
    case_reset_ahb,
    case_apply,
    case_skew3,
    case_skew4,
    case_training,
    case_status_hold,
]


# checks of what each case must reach

class CaseError(Exception):
    pass


def require(condition, detail=""):
    if not condition:
        raise CaseError(str(detail))


def fields_of(case):
    return [model.primitive_fields(p) for _, _, p, _ in case.valid_traces()]


def check_workload(case):
    fields = fields_of(case)
    triggered = [f for f in fields if f["trigger"]]
    require(len(case.result.segments) == 1)
    require(len(fields) >= 2000)
    require(len(triggered) >= 60)
    winners = {f["hypothesis"] for f in fields if f["level"] >= 2}
    require(winners == set(range(case.result.applied.hypotheses)), winners)


def check_uniform(case):
    rows = set()
    for _, _, _, trace in case.valid_traces():
        for row in trace.contributions:
            if len(set(row)) == 1 and row[0]:
                rows.add(row[0])
    reached = {a for a in UNIFORM_AMPLITUDES if a >= case.result.applied.pixel_threshold}
    require(rows == reached, (rows, reached))
    bests = {trace.best for _, _, p, trace in case.valid_traces() if p & 0x4000}
    require(bests == {19 * a for a in reached}, bests)


def check_axes(case):
    axes = set()
    for segment, t, primitive, trace in case.valid_traces():
        if trace.best >= 1000:
            axes.add(trace.fit.axis)
    require(axes == set(range(12)), sorted(axes))
    first = case.result.segments[0].first_word
    for index, angle in enumerate(AXIS_ANGLES):
        peak_word = 90 + 22 * index
        traces = case.result.segments[0].traces[peak_word - first: peak_word - first + 4]
        fullest = max(traces, key=lambda trace: sum(trace.fit.mask))
        require(fullest.fit.axis == angle // 15, (angle, fullest.fit.axis))


def check_gradients(case):
    reached = set()
    for _, _, _, trace in case.valid_traces():
        hypotheses = len(trace.fit.delays)
        for h in range(hypotheses):
            for pixel in range(PIXELS):
                delay = trace.fit.delays[h][pixel]
                if delay not in (0, 7) or not trace.fit.mask[pixel]:
                    continue
                for s in range(2):
                    if trace.contributions[2 * h + s][pixel]:
                        reached.add((delay, s))
    require(reached == {(0, 0), (0, 1), (7, 0), (7, 1)}, reached)
    require(any(f["trigger"] for f in fields_of(case)))


def check_thresholds(case):
    segment = case.result.segments[0]
    require(len(case.result.segments) == 1)
    for index in range(2 * len(THRESHOLD_EVENTS)):
        _, expected = THRESHOLD_EVENTS[index % len(THRESHOLD_EVENTS)]
        word = THRESHOLD_FIRST + THRESHOLD_SPACING * index
        window = range(word - segment.first_word, word - segment.first_word + 6)
        best = max(segment.traces[t].best for t in window)
        triggered = any(segment.primitives[t] & 0x4000 for t in window)
        require(best == expected, (index, best, expected))
        require(triggered == (expected >= THRESHOLD_PATCH), index)

    # a pair counts in full when its pixels are neighbours and not at all otherwise
    for index, pixels in enumerate(PAIR_STEPS):
        word = PAIR_FIRST + PAIR_SPACING * index
        window = range(word - segment.first_word, word - segment.first_word + PAIR_SPACING)
        neighbours = len(pixels) == 2 and pixels[1] in model.NEIGHBOURS[pixels[0]]
        expected = 2 * 4 * PAIR_PULSE if neighbours else 0
        best = max(segment.traces[t].best for t in window)
        require(best == expected, (pixels, best, expected))
        require(all(segment.primitives[t] & 0x8000 for t in window), pixels)
        require(any(segment.primitives[t] & 0x4000 for t in window) == neighbours, pixels)

    first = RESEED_CHECK - segment.first_word
    best = max(segment.traces[t].best for t in range(first, first + PAIR_SPACING))
    require(best == PIXELS * 4 * PAIR_PULSE, best)
    require(all(segment.primitives[t] & 0x8000 for t in range(first, first + PAIR_SPACING)))


def check_pedestal(case):
    require(len(case.result.segments) == 2)
    for segment in case.result.segments:
        warm = segment.traces[20:model.WARMUP_PAIRS]
        require(any(trace.best >= case.result.applied.patch_threshold for trace in warm))
    require(any(f["trigger"] for f in fields_of(case)))

    # trig_out must carry a VALID primitive when rst_n falls, whatever the latency up to 48 cycles
    segment = case.result.segments[0]
    for event in case.events:
        if event.kind == EVENT_TEST_MODE_RESET:
            last = event.word - segment.first_word
            require(all(p & 0x8000 for p in segment.primitives[last - model.LATENCY_BOUND:last]), event.word)


def check_resets(case):
    require(len(case.result.segments) == 3)
    defaults = model.Config.defaults(case.result.applied.hypotheses)
    require(case.result.applied != defaults)
    for segment in case.result.segments:
        require(any(p & 0x4000 for p in segment.primitives), segment.number)


def check_reset_core(case):
    check_resets(case)
    result = case.result
    kinds = [event.kind for event in sorted(case.events, key=lambda event: event.word)]
    require(kinds == [EVENT_CORE_RESET, EVENT_APPLY, EVENT_AHB_RESET, EVENT_CORE_RESET], kinds)

    # A core that came back on the defaults must miss the lines after each rst_n from pair 64 on.
    hypotheses = result.applied.hypotheses
    events = [Event(event.kind, event.word) for event in case.events]
    plain = model.run(case.words, case.skews, [], events, hypotheses)
    starts = [segment.first_word for segment in result.segments]
    require([segment.first_word for segment in plain.segments] == starts)
    for number in (1, 2):
        applied = result.segments[number].primitives
        defaults = plain.segments[number].primitives
        require(applied[model.WARMUP_PAIRS] != defaults[model.WARMUP_PAIRS], number)
        differing = sum(1 for a, d in zip(applied, defaults) if a != d)
        valid = sum(1 for a in applied if a & 0x8000)
        require(2 * differing >= valid, (number, differing, valid))


def check_apply(case):
    fields = fields_of(case)
    require(len(case.result.segments) == 2)
    require(any(f["trigger"] for f in fields))
    require(any(f["hypothesis"] == 0 and f["level"] >= 2 for f in fields))


def check_skew3(case):
    require(len(case.result.segments) == 2)
    require(any(f["trigger"] for f in fields_of(case)))


def check_skew4(case):
    require(not case.result.segments)
    require(case.result.status.overflow == (False, True, False, False))


def check_training(case):
    result = case.result
    require(len(result.segments) == 2)
    require(result.status.frame_error)
    expected = [0] * LANES
    for _, errors in TRAINING_ERRORS:
        for lane, bits in errors.items():
            expected[lane] |= bits
    require(list(result.status.masks) == expected)
    invalid = {word for word, _ in TRAINING_ERRORS} | {word for word, _ in TRAINING_INVALID}
    for segment in result.segments:
        for t in range(model.WARMUP_PAIRS, len(segment.primitives)):
            word = segment.first_word + t
            blocked = any(word - 5 <= bad <= word for bad in invalid)
            require(bool(segment.primitives[t] & 0x8000) != blocked, word)


def check_status_hold(case):
    require(len(case.result.segments) == 1)
    primitives = case.result.segments[0].primitives
    require(all(p & 0xC000 == 0xC000 for p in primitives[model.WARMUP_PAIRS:]))
    require(case.result.status.trigger_count == len(primitives) - model.WARMUP_PAIRS, case.result.status.trigger_count)


CASE_CHECKS = {
    "workload": check_workload,
    "uniform": check_uniform,
    "axes": check_axes,
    "gradients": check_gradients,
    "thresholds": check_thresholds,
    "pedestal": check_pedestal,
    "reset_core": check_reset_core,
    "reset_ahb": check_resets,
    "apply": check_apply,
    "skew3": check_skew3,
    "skew4": check_skew4,
    "training": check_training,
    "status_hold": check_status_hold,
}


# case files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    result = case.result

    lanes = []
    for word in case.words:
        value = 0
        for lane in range(LANES):
            value |= int(word.frame[lane]) << (308 + lane)
            value |= int(word.valid[lane]) << (304 + lane)
        for pixel, (sample0, sample1) in enumerate(word.samples):
            value |= (sample0 | (sample1 << 8)) << (16 * pixel)
        lanes.append(f"{value:078x}")
    write_lines(folder / "lanes.hex", lanes)

    first = result.segments[0].first_word if result.segments else 0
    setup = list(case.skews) + [len(case.words), first, len(result.segments), case.flags()]
    write_lines(folder / "setup.hex", [f"{value:08x}" for value in setup])

    writes = [f"{address:03x}{data:08x}" for address, data in case.writes] or ["0" * 11]
    write_lines(folder / "regs.hex", writes)

    events = [f"{event.kind:x}{event.word:07x}" for event in sorted(case.events, key=lambda e: e.word)]
    write_lines(folder / "events.hex", events + [f"{EVENT_END:x}0000000"])

    expect = []
    for segment in result.segments:
        for primitive in segment.primitives:
            expect.append(f"{(segment.number << 24) | primitive:08x}")
    write_lines(folder / "expect.hex", expect)


def summary_row(case):
    result = case.result
    status = result.status
    lines = sum(len(segment.primitives) for segment in result.segments)
    triggers = sum(1 for _, _, p, _ in case.valid_traces() if p & 0x4000)
    masks = " ".join(f"{mask:x}" for mask in status.masks)
    overflow = "".join(str(int(bit)) for bit in reversed(status.overflow))
    return (
        f"{case.name:10s} words {len(case.words):5d}  segments {len(result.segments)}  lines {lines:5d}  "
        f"triggers {triggers:4d}  ALIGN_COUNT {status.align_count}  TRIGGER_COUNT {status.trigger_count}  "
        f"OVERFLOW {overflow}  FRAME_ERROR {int(status.frame_error)}  masks {masks}"
    )


def rtl_hypotheses():
    text = (ROOT / "rtl" / "maule_trg.sv").read_text()
    found = re.search(r"parameter\s+int\s+N_HYP\s*=\s*(\d+)", text)
    if not found:
        sys.exit("N_HYP not found in rtl/maule_trg.sv")
    return int(found[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hypotheses", type=int, default=rtl_hypotheses(),
                        help="N_HYP (2 to 6); default the RTL top's")
    parser.add_argument("--out", type=Path, default=CASES, help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into build/model/cases and compare with tests/cases")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()

    out = SCRATCH if args.check else args.out
    failed = []
    for builder in CASE_BUILDERS:
        case = builder()
        if args.only and case.name not in args.only:
            continue
        try:
            case.run(args.hypotheses)
            CASE_CHECKS[case.name](case)
        except (model.ModelError, CaseError) as error:
            print(f"{case.name}: {type(error).__name__}: {error}")
            return 1
        write_case(case, out / case.name)
        print(summary_row(case))
        if args.check:
            for name in ("lanes.hex", "setup.hex", "regs.hex", "events.hex", "expect.hex"):
                committed = CASES / case.name / name
                if not committed.exists() or not filecmp.cmp(out / case.name / name, committed, shallow=False):
                    failed.append(f"{case.name}/{name}")
    if failed:
        print("out of date: " + " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
