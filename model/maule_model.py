"""Bit-exact reference model of the Maule-TRG trigger block."""

from dataclasses import dataclass, field, replace

PIXELS = 19
LANES = 4
WARMUP_PAIRS = 64
VALID_SPAN = 6
MAX_LANE_SKEW = 3

# After a restart at word w, pair 0 is the first marker at w + 16 or later.
RESTART_GAP = 16

# Primitives this many words before a restart may or may not leave the block,
# depending on the pipeline depth, so no case puts a trigger there.
LATENCY_BOUND = 48

# words from a CLEAR_STATUS event to its effect in the core, with margin
STATUS_DELAY = 16

PIXEL_X = (0, 2, 1, -1, -2, -1, 1, 4, 3, 2, 0, -2, -3, -4, -3, -2, 0, 2, 3)
PIXEL_Y = (0, 0, 1, 1, 0, -1, -1, 0, 1, 2, 2, 2, 1, 0, -1, -2, -2, -2, -1)

LANE_PIXELS = (
    tuple(range(0, 7)),
    tuple(range(7, 11)),
    tuple(range(11, 15)),
    tuple(range(15, 19)),
)
PIXEL_LANE = tuple(lane for pixel in range(PIXELS) for lane in range(LANES) if pixel in LANE_PIXELS[lane])
LANE_BITS = tuple(16 * len(pixels) for pixels in LANE_PIXELS)


def _neighbours(pixel):
    found = []
    for other in range(PIXELS):
        dx = abs(PIXEL_X[pixel] - PIXEL_X[other])
        dy = abs(PIXEL_Y[pixel] - PIXEL_Y[other])
        if other != pixel and dy <= 1 and dx + dy == 2:
            found.append(other)
    return tuple(found)


NEIGHBOURS = tuple(_neighbours(pixel) for pixel in range(PIXELS))

SCORE_C = (32, 28, 16, 0, -16, -28)
SCORE_D = (0, 55, 96, 111, 96, 55)
AXIS_CT = (64, 62, 55, 45, 32, 17, 0, -17, -32, -45, -55, -62)
AXIS_ST = (0, 29, 55, 78, 96, 107, 111, 107, 96, 78, 55, 29)

# register map
ADDRESS_CONTROL = 0x004
ADDRESS_PIXEL_THRESHOLD = 0x010
ADDRESS_PATCH_THRESHOLD = 0x014
ADDRESS_BASELINE = 0x018
ADDRESS_TRAINING = 0x01C
ADDRESS_GRADIENT = 0x020
MAX_HYPOTHESES = 6

CONTROL_APPLY = 1 << 0
CONTROL_CLEAR_STATUS = 1 << 1
CONTROL_REALIGN = 1 << 2
CONTROL_COMMANDS = CONTROL_APPLY | CONTROL_CLEAR_STATUS | CONTROL_REALIGN

# event kinds of the case files
EVENT_CORE_RESET = 0x1
EVENT_AHB_RESET = 0x2
EVENT_REALIGN = 0x3
EVENT_CLEAR_STATUS = 0x4
EVENT_APPLY = 0x5
EVENT_END = 0xF


class ModelError(Exception):
    """The stimulus reaches behaviour that the specification leaves open.

    The generator writes no case that raises it, so every expected line can
    be judged.
    """


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def clamp(value, low, high):
    return max(low, min(high, value))


def default_gradient(hypothesis, hypotheses):
    return ((2 * hypothesis - hypotheses + 1) * 8) & 0xFF


@dataclass(frozen=True)
class Config:
    """Register values as software sees them, or the core's applied copy."""

    hypotheses: int = 4
    pixel_threshold: int = 100
    patch_threshold: int = 2000
    shift: int = 4
    margin: int = 12
    training: int = 0xA5
    gradients: tuple = ()

    @classmethod
    def defaults(cls, hypotheses=4):
        if not 2 <= hypotheses <= MAX_HYPOTHESES:
            raise ValueError(f"N_HYP must be 2 to 6, not {hypotheses}")
        gradients = tuple(default_gradient(h, hypotheses) for h in range(hypotheses))
        return cls(hypotheses=hypotheses, gradients=gradients)

    def write(self, address, data):
        """Return the registers after one AHB write (CONTROL is handled by the caller)."""
        address &= 0xFFC
        if address == ADDRESS_PIXEL_THRESHOLD:
            return replace(self, pixel_threshold=data & 0x7FF)
        if address == ADDRESS_PATCH_THRESHOLD:
            return replace(self, patch_threshold=data & 0x7FFF)
        if address == ADDRESS_BASELINE:
            return replace(self, shift=data & 0x7, margin=(data >> 8) & 0xFF)
        if address == ADDRESS_TRAINING:
            return replace(self, training=data & 0xFF)
        hypothesis = (address - ADDRESS_GRADIENT) // 4
        if 0 <= hypothesis < MAX_HYPOTHESES:
            if hypothesis >= self.hypotheses:
                return self
            gradients = list(self.gradients)
            gradients[hypothesis] = data & 0xFF
            return replace(self, gradients=tuple(gradients))
        return self

    def gradient(self, hypothesis):
        return signed8(self.gradients[hypothesis])


# pre-filter

class Baseline:
    """Leaky baseline of one pixel, 12 bits with 4 fraction bits."""

    def __init__(self):
        self.value = None

    def step(self, valid, sample0, sample1, shift, margin):
        if not valid:
            return 0, 0

        if self.value is None:
            self.value = sample0 * 16
            return 0, max(0, sample1 - sample0)

        base = self.value >> 4
        filtered = (max(0, sample0 - base), max(0, sample1 - base))
        if max(sample0, sample1) <= base + margin:
            self.value += (8 * (sample0 + sample1) - self.value) >> shift
        return filtered


# moment fit

@dataclass
class Fit:
    mask: tuple
    weights: tuple
    a_term: int
    b_term: int
    axis: int
    centroid: tuple
    projections: tuple
    delays: tuple


def choose_axis(a_term, b_term):
    axis = 0
    best = -1
    for k in range(6):
        score = a_term * SCORE_C[k] + b_term * SCORE_D[k]
        if score >= 0:
            candidate, value = k, score
        else:
            candidate, value = k + 6, -score
        if value > best:
            axis, best = candidate, value
    return axis


def delay_for(projection, gradient):
    return clamp(((projection * gradient + 64) >> 7) + 4, 0, 7)


def fit(integrals, config):
    over = [integral >= config.pixel_threshold for integral in integrals]
    mask = tuple(over[i] and any(over[j] for j in NEIGHBOURS[i]) for i in range(PIXELS))
    weights = tuple(integrals[i] >> 3 if mask[i] else 0 for i in range(PIXELS))

    s0 = sum(weights)
    sx = sum(PIXEL_X[i] * weights[i] for i in range(PIXELS))
    sy = sum(PIXEL_Y[i] * weights[i] for i in range(PIXELS))
    sxx = sum(PIXEL_X[i] * PIXEL_X[i] * weights[i] for i in range(PIXELS))
    syy = sum(PIXEL_Y[i] * PIXEL_Y[i] * weights[i] for i in range(PIXELS))
    sxy = sum(PIXEL_X[i] * PIXEL_Y[i] * weights[i] for i in range(PIXELS))

    a_term = (s0 * sxx - sx * sx) - 3 * (s0 * syy - sy * sy)
    b_term = s0 * sxy - sx * sy
    axis = choose_axis(a_term, b_term)

    if s0 == 0:
        cx = cy = 0
    else:
        cx = divide_toward_zero(8 * sx, s0)
        cy = divide_toward_zero(8 * sy, s0)

    ct = AXIS_CT[axis]
    st = AXIS_ST[axis]
    centre = (cx * ct + cy * st) >> 6
    projections = tuple(((PIXEL_X[i] * ct + PIXEL_Y[i] * st) >> 3) - centre for i in range(PIXELS))
    delays = tuple(
        tuple(delay_for(p, config.gradient(h)) for p in projections)
        for h in range(config.hypotheses)
    )
    return Fit(mask, weights, a_term, b_term, axis, (cx, cy), projections, delays)


# delay sums and decision

def make_primitive(valid, trigger, hypothesis, axis, level):
    if not valid:
        return 0
    return (1 << 15) | (int(trigger) << 14) | (hypothesis << 11) | (axis << 7) | level


def primitive_fields(primitive):
    return {
        "valid": (primitive >> 15) & 1,
        "trigger": (primitive >> 14) & 1,
        "hypothesis": (primitive >> 11) & 7,
        "axis": (primitive >> 7) & 15,
        "level": primitive & 0x7F,
    }


@dataclass
class PairTrace:
    """What one pair did inside the block, for the generator's coverage checks."""

    fit: Fit
    best: int
    hypothesis: int
    contributions: tuple


class Pipeline:
    """The processing of one alignment segment, one pair per call."""

    def __init__(self):
        self.baselines = [Baseline() for _ in range(PIXELS)]
        self.filtered = [[] for _ in range(PIXELS)]
        self.sums = None
        self.lane_valid = []
        self.traces = []

    def _sample(self, pixel, index):
        return self.filtered[pixel][index] if index >= 0 else 0

    def _sum(self, hypothesis, index):
        return self.sums[hypothesis][index] if index >= 0 else 0

    def step(self, lane_valid, samples, config):
        t = len(self.lane_valid)
        if self.sums is None:
            self.sums = [[] for _ in range(config.hypotheses)]
        self.lane_valid.append(all(lane_valid))

        for pixel in range(PIXELS):
            sample0, sample1 = samples[pixel]
            valid = lane_valid[PIXEL_LANE[pixel]]
            y0, y1 = self.baselines[pixel].step(valid, sample0, sample1, config.shift, config.margin)
            self.filtered[pixel].extend((y0, y1))

        integrals = [
            sum(self._sample(pixel, n) for n in range(2 * t - 6, 2 * t + 2))
            for pixel in range(PIXELS)
        ]
        result = fit(integrals, config)

        contributions = []
        for h in range(config.hypotheses):
            for s in range(2):
                n = 2 * t + s
                terms = [
                    self._sample(i, n - result.delays[h][i]) if result.mask[i] else 0
                    for i in range(PIXELS)
                ]
                self.sums[h].append(sum(terms))
                contributions.append(tuple(terms))

        best = -1
        hypothesis = 0
        for h in range(config.hypotheses):
            for s in range(2):
                n = 2 * t + s
                window = sum(self._sum(h, n - k) for k in range(4))
                if window > best:
                    best, hypothesis = window, h

        valid = t >= WARMUP_PAIRS and all(self.lane_valid[t - VALID_SPAN + 1:])
        trigger = best >= config.patch_threshold
        level = best >> 8
        self.traces.append(PairTrace(result, best, hypothesis, tuple(contributions)))
        return make_primitive(valid, trigger, hypothesis, result.axis, level)


# source stream, alignment and status

@dataclass
class SourceWord:
    """One word index of all four lanes: valid and frame bits and 19 sample pairs."""

    valid: tuple
    frame: tuple
    samples: tuple

    def lane_data(self, lane):
        data = 0
        for local, pixel in enumerate(LANE_PIXELS[lane]):
            sample0, sample1 = self.samples[pixel]
            data |= (sample0 & 0xFF) << (16 * local)
            data |= (sample1 & 0xFF) << (16 * local + 8)
        return data


@dataclass
class Event:
    kind: int
    word: int


@dataclass
class Segment:
    number: int
    first_word: int
    primitives: list = field(default_factory=list)
    traces: list = field(default_factory=list)


@dataclass
class Status:
    align_count: int = 0
    overflow: tuple = (False,) * LANES
    frame_error: bool = False
    masks: tuple = (0,) * LANES
    trigger_count: int = 0

    def flags(self):
        value = 0
        if any(self.overflow):
            value |= 1
        if self.frame_error:
            value |= 2
        if any(self.masks):
            value |= 4
        return value


@dataclass
class Result:
    segments: list
    status: Status
    applied: Config


def training_mismatch(word, lane, pattern):
    expected = int.from_bytes(bytes([pattern]) * (LANE_BITS[lane] // 8), "little")
    return word.lane_data(lane) ^ expected


def run(words, skews, writes, events, hypotheses=4):
    """Return the segments of a case with their primitives, and the final status.

    Alignment is reduced to its outcome: pair 0 of a segment is the first word
    with all frame bits set, at or after the word where search starts. The
    writes are performed before traffic and followed by the testbench's own
    APPLY, which is included here.
    """
    registers = Config.defaults(hypotheses)
    applied = registers
    shadow = registers
    for address, data in writes:
        if address == 0:
            continue
        if (address & 0xFFC) == ADDRESS_CONTROL:
            if data & CONTROL_COMMANDS:
                shadow = registers
            if data & CONTROL_APPLY:
                applied = registers
            continue
        registers = registers.write(address, data)
    applied = registers
    shadow = registers

    status = Status()
    segments = []

    # a lane further ahead than the FIFO allows overflows on every attempt
    latest = max(skews)
    if latest - min(skews) > MAX_LANE_SKEW:
        status.overflow = tuple(skew < latest - MAX_LANE_SKEW for skew in skews)
        for word in words:
            for lane in range(LANES):
                if not word.valid[lane] and training_mismatch(word, lane, applied.training):
                    raise ModelError("training errors are not read reliably while lanes overflow")
        if events:
            raise ModelError("events are not modelled without alignment")
        return Result(segments, status, applied)

    events = sorted(events, key=lambda event: event.word)
    masks = [0] * LANES
    triggers = []
    every_trigger = []
    uncertain = []
    blind = []
    mismatch_words = []
    search_from = 0
    last_clear = None
    current = None
    pipeline = None
    tail_end = None

    def close(last_word, tail):
        nonlocal current, tail_end
        keep = max(0, last_word - current.first_word + 1)
        current.primitives = current.primitives[:keep]
        current.traces = current.traces[:keep]
        tail_end = tail
        current = None

    def clear_status():
        nonlocal masks, triggers
        status.align_count = 0
        status.frame_error = False
        status.overflow = (False,) * LANES
        masks = [0] * LANES
        triggers = []

    for w, word in enumerate(words):
        for event in [e for e in events if e.word == w]:
            if event.kind == EVENT_CORE_RESET:
                if shadow != applied:
                    raise ModelError("rst_n with a shadow that differs from the applied copy")
                defaults = Config.defaults(hypotheses)
                if (applied.shift, applied.margin, applied.training) != (defaults.shift, defaults.margin, defaults.training):
                    raise ModelError("rst_n with a BASELINE or TRAINING that the reissued APPLY would change late")
                if current is not None:
                    close(w - 1, None)
                pipeline = None
                tail_end = None
                clear_status()
                search_from = w + RESTART_GAP
                blind.append(w)
            elif event.kind == EVENT_AHB_RESET:
                registers = Config.defaults(hypotheses)
            elif event.kind == EVENT_REALIGN:
                shadow = registers
                if current is not None:
                    close(w - 1, w + RESTART_GAP)
                uncertain.append((w - LATENCY_BOUND, w + RESTART_GAP, "REALIGN"))
                search_from = w + RESTART_GAP
                blind.append(w)
            elif event.kind == EVENT_CLEAR_STATUS:
                shadow = registers
                uncertain.append((w - LATENCY_BOUND, w + STATUS_DELAY, "CLEAR_STATUS"))
                if segments and w - STATUS_DELAY <= segments[-1].first_word:
                    raise ModelError("CLEAR_STATUS too close to an alignment")
                last_clear = w
                blind.append(w)
                clear_status()
            elif event.kind == EVENT_APPLY:
                shadow = registers
                if registers != applied:
                    raise ModelError("APPLY events must not change the applied configuration")
                applied = registers
            else:
                raise ValueError(f"unknown event kind {event.kind}")

        # training check on every word that the core reads
        for lane in range(LANES):
            if word.valid[lane]:
                continue
            difference = training_mismatch(word, lane, applied.training)
            if difference:
                mismatch_words.append(w)
            masks[lane] |= difference

        # search
        if current is None:
            if any(word.frame) and w >= search_from - RESTART_GAP and w < search_from:
                raise ModelError(f"frame marker at word {w} falls inside a restart")
            if pipeline is not None and tail_end is not None and w < tail_end:
                primitive = pipeline.step(word.valid, word.samples, applied)
                if primitive & (1 << 14):
                    raise ModelError(f"trigger of word {w} is in flight at a restart")
            if w < search_from or not any(word.frame):
                continue
            if not all(word.frame):
                raise ModelError(f"partial frame marker at word {w} during search")
            if last_clear is not None and w < last_clear + STATUS_DELAY:
                raise ModelError("alignment too close to CLEAR_STATUS")
            current = Segment(len(segments), w)
            segments.append(current)
            pipeline = Pipeline()
            tail_end = None
            status.align_count = min(255, status.align_count + 1)

        # aligned
        elif any(word.frame) and not all(word.frame):
            for later in range(w + 1, min(len(words), w + RESTART_GAP)):
                if any(words[later].frame):
                    raise ModelError(f"frame marker at word {later} falls inside a restart")
            status.frame_error = True
            close(w - LATENCY_BOUND - 1, w + RESTART_GAP)
            uncertain.append((w - LATENCY_BOUND, w + RESTART_GAP, "frame error"))
            search_from = w + RESTART_GAP
            blind.append(w)
            primitive = pipeline.step(word.valid, word.samples, applied)
            if primitive & (1 << 14):
                raise ModelError(f"trigger of word {w} is in flight at a restart")
            continue

        primitive = pipeline.step(word.valid, word.samples, applied)
        current.primitives.append(primitive)
        current.traces.append(pipeline.traces[-1])
        if primitive & (1 << 14):
            triggers.append(w)
            every_trigger.append(w)

    # the testbench syncs on pair 64
    for segment in segments:
        if len(segment.primitives) <= WARMUP_PAIRS:
            raise ModelError(f"segment {segment.number} ends inside its warm-up")
        if not segment.primitives[WARMUP_PAIRS] & (1 << 15):
            raise ModelError(f"pair {WARMUP_PAIRS} of segment {segment.number} is not valid")

    for low, high, reason in uncertain:
        for w in every_trigger:
            if low <= w < high:
                raise ModelError(f"trigger of word {w} is in flight at {reason}")

    # words read around a restart or a clear may be skipped or counted on either side
    for event_word in blind:
        for w in mismatch_words:
            if event_word - 8 <= w < event_word + RESTART_GAP:
                raise ModelError(f"training error at word {w} is too close to word {event_word}")

    status.masks = tuple(masks)
    status.trigger_count = min(0xFFFF, len(triggers))
    return Result(segments, status, applied)
