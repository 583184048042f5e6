"""Sanity tests of the reference model."""

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import maule_model as model  # noqa: E402


def quiet_pairs(count, pedestal=20):
    return [[(pedestal, pedestal)] * model.PIXELS for _ in range(count)]


def run_pairs(pairs, config, invalid=()):
    pipeline = model.Pipeline()
    primitives = []
    for t, samples in enumerate(pairs):
        lane_valid = tuple((t, lane) not in invalid for lane in range(model.LANES))
        primitives.append(pipeline.step(lane_valid, samples, config))
    return pipeline, primitives


def zero_gradient_config():
    config = model.Config.defaults(4)
    for h in range(4):
        config = config.write(model.ADDRESS_GRADIENT + 4 * h, 0)
    return config


def test_constant_tables():
    for k in range(6):
        assert model.SCORE_C[k] == round(32 * math.cos(math.radians(30 * k)))
        assert model.SCORE_D[k] == round(64 * math.sqrt(3) * math.sin(math.radians(30 * k)))
    for a in range(12):
        assert model.AXIS_CT[a] == round(64 * math.cos(math.radians(15 * a)))
        assert model.AXIS_ST[a] == round(64 * math.sqrt(3) * math.sin(math.radians(15 * a)))
    assert len(model.NEIGHBOURS[0]) == 6
    assert sorted(model.NEIGHBOURS[13]) == [4, 12, 14]


def test_uniform_pulse_sums_in_one_cycle():
    pairs = quiet_pairs(90)
    pulse_sample = 2 * 70
    pairs[70] = [(120, 20)] * model.PIXELS
    pipeline, primitives = run_pairs(pairs, zero_gradient_config())

    for h in range(4):
        sums = pipeline.sums[h]
        assert sums[pulse_sample + 4] == 19 * 100
        assert sum(sums) == 19 * 100

    fields = model.primitive_fields(primitives[72])
    assert fields["valid"] and not fields["trigger"]
    assert fields["level"] == 1900 >> 8
    assert fields["hypothesis"] == 0


def elongated_integrals(angle, length=1.6, width=0.45, peak=400.0):
    theta = math.radians(angle)
    integrals = []
    for pixel in range(model.PIXELS):
        x = model.PIXEL_X[pixel] / 2
        y = model.PIXEL_Y[pixel] * math.sqrt(3) / 2
        along = x * math.cos(theta) + y * math.sin(theta)
        across = -x * math.sin(theta) + y * math.cos(theta)
        integrals.append(int(peak * math.exp(-0.5 * ((along / length) ** 2 + (across / width) ** 2))))
    return integrals


def test_axis_of_symmetric_elongated_image():
    config = model.Config.defaults(4).write(model.ADDRESS_PIXEL_THRESHOLD, 20)
    for angle in range(0, 180, 15):
        result = model.fit(elongated_integrals(angle), config)
        assert result.axis == angle // 15, angle
        assert result.centroid == (0, 0)


def test_cross_moment_separates_45_and_135_degrees():
    config = model.Config.defaults(4).write(model.ADDRESS_PIXEL_THRESHOLD, 20)
    rising = model.fit(elongated_integrals(45), config)
    falling = model.fit(elongated_integrals(135), config)
    assert rising.b_term > 0 > falling.b_term
    assert (rising.axis, falling.axis) == (3, 9)


def test_empty_patch_takes_axis_zero():
    result = model.fit([0] * model.PIXELS, model.Config.defaults(4))
    assert result.axis == 0
    assert result.centroid == (0, 0)
    assert not any(result.mask)


def test_delay_clamps_at_0_and_7():
    assert model.delay_for(64, 127) == 7
    assert model.delay_for(-64, 127) == 0
    assert model.delay_for(64, -128) == 0
    assert model.delay_for(-64, -128) == 7
    assert model.delay_for(16, -16) == 2
    assert model.delay_for(-16, -16) == 6
    assert model.delay_for(0, -128) == 4


def test_baseline_does_not_follow_a_pulse():
    baseline = model.Baseline()
    assert baseline.step(True, 40, 41, 4, 12) == (0, 1)
    assert baseline.value == 640

    for _ in range(20):
        assert baseline.step(True, 200, 180, 4, 12) == (160, 140)
    assert baseline.value == 640

    baseline.step(True, 48, 48, 4, 12)
    assert baseline.value == 640 + ((768 - 640) >> 4)


def test_invalid_lane_clears_six_pairs():
    pairs = quiet_pairs(90)
    _, primitives = run_pairs(pairs, model.Config.defaults(4), invalid={(75, 2)})
    valid = [bool(p & 0x8000) for p in primitives]
    assert valid[:64] == [False] * 64
    assert valid[64:75] == [True] * 11
    assert valid[75:81] == [False] * 6
    assert valid[81:] == [True] * 9


def test_lane_four_words_early_never_aligns():
    word = model.SourceWord((True,) * 4, (True,) * 4, tuple([(20, 20)] * model.PIXELS))
    result = model.run([word] * 100, (4, 0, 4, 4), [], [])
    assert result.segments == []
    assert result.status.overflow == (False, True, False, False)
