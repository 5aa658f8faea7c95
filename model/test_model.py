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


def unity_model(post_count=0, hold_limit=0, trigger_mode=1, pre_count=None):
    coefficients = CoefficientSet([64], 6, 30, -30, 10, 10)
    return PuppisTrigModel(coefficients, post_count, hold_limit, trigger_mode,
                           pre_count=pre_count)


def run_blocks(model, count, pulses, gaps=()):
    outputs = []
    for edge in range(count):
        if edge in gaps:
            outputs.append(model.step(0, flat_block(255)))
            continue
        outputs.append(model.step(1, block_word(pulses.get(edge, [128] * 8))))
    return outputs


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
# Pre-trigger arming
# ----------------------------------------------------------------------------

HIGH = [188] * 8
RISE_AT_3 = [128] * 3 + [188] * 5
LOW = [68] * 8


def test_release_switch():
    for release_model in (unity_model(), unity_model(pre_count=0)):
        run_blocks(release_model, 30, {12: HIGH})
        assert release_model.triggered
    assert unity_model().count_register == 0
    assert unity_model(post_count=7, pre_count=0x3FF).count_register == 0x01FF0007

    # release 1.0 has no ARMED bit, release 1.1 shows it at PRE_COUNT 0
    earlier = unity_model(trigger_mode=3)
    later = unity_model(trigger_mode=3, pre_count=0)
    pulses = {10: [128] * 5 + [188] * 3, 12: RISE_AT_3}
    assert run_blocks(earlier, 40, pulses) == run_blocks(later, 40, pulses)
    assert earlier.status() == 0x18 and later.status() == 0x98


def test_first_armed_block():
    # block 103 writes row 99 and block 104 row 100, the first armed one
    model = unity_model(post_count=5, pre_count=100)
    pulses = {20: HIGH, 21: [128] * 8, 103: [128, 188, 128, 128, 128, 128, 128, 128],
              104: RISE_AT_3}
    outputs = run_blocks(model, 130, pulses)

    # crossings of unarmed blocks leave the event fields at 0, states load
    assert outputs[27] == (0, 0, 0, 0x00FF)
    assert outputs[28] == (0, 0, 0, 0x0000)
    assert outputs[110] == (0, 0, 0, 0x0002)
    assert outputs[111] == (1, 1, 3, 0x00F8)
    assert all(output[0] == 0 for output in outputs[:111])
    assert model.trigger_position == (3 << 16) | 100
    assert model.freeze_cycle == 104 + 5 + 5

    # ARMED rises at edge 7 of the block of row 100
    assert model.armed_cycle == 111
    assert model.status() == 0x98


def test_state_set_before_arming():
    # a high state set before arming makes no event until cleared and set again
    model = unity_model(pre_count=10, trigger_mode=3)
    pulses = {12: HIGH, 13: HIGH, 14: HIGH, 15: HIGH, 16: LOW, 18: HIGH}
    outputs = run_blocks(model, 40, pulses)
    assert [edge for edge, output in enumerate(outputs) if output[0]] == [23, 25]
    assert outputs[23] == (1, 0, 0, 0xFF00)
    assert model.trigger_position == 12
    assert model.armed_cycle == 21


def test_arming_rule_with_gaps():
    # gaps after the first live block delay arming by as many cycles
    model = unity_model(pre_count=12)
    run_blocks(model, 60, {}, {9, 12, 13, 14})
    plain = unity_model(pre_count=12)
    run_blocks(plain, 60, {})
    assert plain.armed_cycle == 12 + 11
    assert model.armed_cycle == plain.armed_cycle + 4
    assert model.row_block[12] == plain.row_block[12] == 16

    # two gaps after block 1 make block 2 the first live block, which writes
    # row 0 at cycle 4 and is the only one not armed
    model = unity_model(pre_count=1)
    outputs = run_blocks(model, 20, {4: HIGH, 5: [128] * 8, 6: RISE_AT_3}, {2, 3})
    assert model.row_block[0] == 2
    assert outputs[11] == (0, 0, 0, 0x00FF)
    assert outputs[12] == (0, 0, 0, 0x0000)
    assert outputs[13] == (1, 1, 3, 0x00F8)
    assert model.armed_cycle == 12


def test_stop_before_arming():
    model = unity_model(pre_count=50, trigger_mode=3)
    outputs = run_blocks(model, 40, {10: HIGH, 20: LOW})
    model.stop()
    while model.draining:
        outputs.append(model.step(0, 0))
    assert not any(output[0] for output in outputs)
    assert model.pointer == 36 and model.status() == 0x10
    assert model.armed_cycle is None


def test_armed_in_drain():
    # block 6 writes row 2, the first armed row, and reaches edge 7 in Drain
    model = unity_model(pre_count=2)
    run_blocks(model, 7, {})
    model.stop()
    for _ in range(8):
        model.step(0, 0)
    assert model.pointer == 3 and model.armed_cycle == 13
    assert model.status() == 0x90


def test_history_bound():
    # the first armed block crosses and the freeze passes the wrap
    for post_count in (0, 2, 3):
        for pre_count in range(508, 512):
            model = unity_model(post_count=post_count, pre_count=pre_count)
            start = pre_count + 4
            outputs = run_blocks(model, 540, {start - 2: HIGH, start - 1: [128] * 8,
                                              start: RISE_AT_3})
            assert model.triggered and model.trigger_position == (3 << 16) | pre_count
            assert model.freeze_cycle == start + 3 + 5
            kept = sum(model.written) - 1 - 3
            assert kept == 511 - 3 == 508, (post_count, pre_count, kept)
            assert model.pointer == (pre_count + 4) % 512
            assert outputs[start + 5] == (0, 0, 0, 0x00FF)

    # with PRE_COUNT at 511 the blocks after the wrap are armed too
    model = unity_model(pre_count=511)
    run_blocks(model, 540, {515: [128] * 8, 516: RISE_AT_3})
    assert model.wrapped and model.trigger_position == (3 << 16) | 0
    assert model.armed_cycle == 511 + 11


def test_history_below_bound():
    # at PRE_COUNT up to 511 - P the history is at least PRE_COUNT rows
    for pre_count in (1, 100, 400, 508):
        model = unity_model(post_count=3, pre_count=pre_count)
        run_blocks(model, 540, {pre_count + 4: RISE_AT_3})
        row = model.trigger_position & 0x1FF
        assert row == pre_count
        assert sum(model.written) - 4 >= pre_count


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
