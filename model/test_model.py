# ============================================================================
# test_model.py  Hand-checked values for the reference model
# ============================================================================

import sys

from puppis_trig_model import (CoefficientSet, PuppisTrigModel,
                               compare_lanes, equalize, first_crossing)


def block_word(codes):
    word = 0
    for lane, code in enumerate(codes):
        word |= code << (8 * lane)
    return word


def flat_block(code):
    return block_word([code] * 8)


def unity_model(post_count=0, hold_limit=0, trigger_mode=1):
    coefficients = CoefficientSet([64], 6, 30, -30, 10, 10)
    return PuppisTrigModel(coefficients, post_count, hold_limit, trigger_mode)


# ----------------------------------------------------------------------------
# FIR rounding and saturation
# ----------------------------------------------------------------------------

def test_rounding():
    assert equalize(1, 1) == 1
    assert equalize(-1, 1) == 0
    assert equalize(3, 1) == 2
    assert equalize(-3, 1) == -1
    assert equalize(5, 2) == 1
    assert equalize(6, 2) == 2
    assert equalize(-6, 2) == -1
    assert equalize(-7, 2) == -2
    assert equalize(100, 0) == 100


def test_saturation_extremes():
    assert equalize(5 * 16384, 0) == 511
    assert equalize(-5 * 16256, 0) == -512
    assert equalize(6 * 16384, 15) == 3
    assert equalize(-5 * 16256, 15) == -2

    # all codes 0 against taps of -128, then of 127
    for tap, shift, expected in ((-128, 0, [511] * 8),
                                 (-128, 15, [1, 1, 2, 2, 3, 3, 3, 3]),
                                 (127, 0, [-512] * 8),
                                 (127, 15, [0, -1, -1, -2, -2, -3, -3, -3])):
        model = PuppisTrigModel(CoefficientSet([tap] * 6, shift, 0, 0, 0, 3))
        for _ in range(4):
            model.step(1, flat_block(0))
        assert model.stages[3].index == 0
        assert model.stages[3].equalized == expected, (tap, shift)


# ----------------------------------------------------------------------------
# Time constant clamp and seed
# ----------------------------------------------------------------------------

def test_time_constant_clamp():
    for stored, acting in ((0, 3), (1, 3), (2, 3), (3, 3), (7, 7),
                           (10, 10), (11, 10), (15, 10)):
        model = PuppisTrigModel(CoefficientSet([64], 6, 0, 0, 0, stored))
        assert model.time_constant == acting, stored

    offset = CoefficientSet([64], 6, 0, 0, 0, 15).words()[2]
    assert (offset >> 26) & 0xF == 15


def test_seed_value():
    model = PuppisTrigModel(CoefficientSet([0, 0, 64], 6, 10, -10, 2, 10),
                            post_count=0, hold_limit=4, trigger_mode=3)
    history = []
    for _ in range(20):
        model.step(1, flat_block(188))
        history.append((model.baseline, model.broadcast))

    # block 1 seeds at edge 6 with S = 8 * 60
    assert history[5] == (0, 0)
    assert history[6][0] == 480 << 7
    assert history[7][1] == 60
    assert model.ring[0] == [0] * 8
    assert not model.triggered


# ----------------------------------------------------------------------------
# Comparators and qualifier
# ----------------------------------------------------------------------------

def test_hysteresis_sequence():
    samples = [0, 21, 18, 15, 14, 21, -31, -26, -24]
    highs, lows = compare_lanes(samples, 0, 0, 20, -30, 5)
    assert highs == [0, 1, 1, 1, 0, 1, 0, 0, 0]
    assert lows == [0, 0, 0, 0, 0, 0, 1, 1, 0]


def test_first_lane_rule():
    highs = [0, 0, 0, 1, 1, 0, 1, 1]
    lows = [0, 1, 1, 0, 0, 0, 0, 0]
    assert first_crossing(highs, lows, 0, 0, 1) == (1, 1, 3)
    assert first_crossing(highs, lows, 0, 0, 2) == (1, 0, 1)
    assert first_crossing(highs, lows, 0, 0, 3) == (1, 0, 1)
    assert first_crossing(highs, lows, 0, 0, 0) == (0, 0, 0)

    # lane 0 against lane 7 of the previous live block
    carried = [1, 1, 0, 0, 0, 0, 0, 0]
    assert first_crossing(carried, [0] * 8, 1, 0, 1) == (0, 0, 0)
    assert first_crossing(carried, [0] * 8, 0, 0, 1) == (1, 1, 0)

    # rising wins within one lane
    both = [0, 0, 1, 1, 1, 1, 1, 1]
    assert first_crossing(both, both, 0, 0, 3) == (1, 1, 2)


# ----------------------------------------------------------------------------
# Live rule, trigger and freeze
# ----------------------------------------------------------------------------

def test_live_rule_with_gaps():
    # two gap cycles after block 1 make block 2 live
    model = unity_model()
    for valid, code in ((1, 128), (1, 128), (0, 0), (0, 0), (1, 138),
                        (1, 148), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)):
        model.step(valid, flat_block(code))
    assert model.ring[0] == [10] * 8
    assert model.pointer == 2

    # one gap cycle leaves block 2 out
    model = unity_model()
    for valid, code in ((1, 128), (1, 128), (0, 0), (1, 138), (1, 148),
                        (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0)):
        model.step(valid, flat_block(code))
    assert model.ring[0] == [20] * 8
    assert model.pointer == 1

    # without gaps block 4 writes row 0 at edge 9 with b from the seed
    model = unity_model()
    for edge in range(10):
        model.step(1, flat_block(128 + edge))
        assert model.pointer == (1 if edge == 9 else 0)
    assert model.baseline == 1072
    assert model.ring[0] == [4 - (8 << 7 >> 10)] * 8


def test_freeze_row():
    blocks = {10: [128] * 5 + [188] * 3,
              12: [128, 128, 188, 188, 128, 128, 128, 128],
              13: [188] + [128] * 7,
              14: [128] * 7 + [188]}
    model = unity_model(post_count=0, trigger_mode=3)
    outputs = []
    for edge in range(40):
        codes = blocks.get(edge, [128] * 8)
        outputs.append(model.step(1, block_word(codes)))

    assert outputs[16] == (0, 0, 0, 0)
    assert outputs[17] == (1, 1, 5, 0xE0)
    assert outputs[18] == (0, 0, 0, 0)
    assert outputs[19] == (1, 1, 2, 0x0C)
    assert outputs[20] == (1, 1, 0, 0x01)
    assert outputs[21] == (0, 1, 0, 0x01)
    assert all(output[0] == 0 for output in outputs[21:])

    assert model.trigger_position == (5 << 16) | 6
    assert model.freeze_cycle == 18
    assert model.pointer == 10
    assert model.written[9] and not model.written[10]
    assert model.status() == 0x18


def test_post_count_floor():
    for post_count, rows in ((0, 3), (2, 3), (3, 3), (4, 4), (511, 511)):
        assert unity_model(post_count).post_rows == rows


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [value for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
            passed += 1
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
