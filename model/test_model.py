# Reference model self-test

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import usx_model as usx
from usx_model import UsxModel, join_sample, route_word, gain_word

ALL_VALID = 0xFF


def program(model, routes, ctrl=None):
    # Write routes as (slot, lane, input, sector, delay, gain_i, gain_q), then commit
    if ctrl is not None:
        model.write(usx.ADDR_CTRL, ctrl)
    for slot, lane, source, sector, delay, gain_i, gain_q in routes:
        entry = usx.MAX_LANES * slot + lane
        model.write(usx.ADDR_SHADOW + 8 * entry, route_word(source, sector, delay))
        model.write(usx.ADDR_SHADOW + 8 * entry + 4, gain_word(gain_i, gain_q))
    return model.write(usx.ADDR_COMMIT, 1)


def samples_with(pairs):
    samples = [0] * usx.INPUTS
    for i, (i_part, q_part) in pairs.items():
        samples[i] = join_sample(i_part, q_part)
    return samples


def test_unity_route():
    model = UsxModel()
    assert program(model, [(0, 0, 2, 1, 0, 1024, 0), (3, 1, 5, 3, 0, 0, 1024)]) == usx.OKAY
    result = model.frame(ALL_VALID, samples_with({2: (1234, -5678), 5: (1234, -5678)}))
    assert result.sectors == [(0, 0), (1234, -5678), (0, 0), (5678, 1234)]
    assert result.out_word == (join_sample(1234, -5678) << 32) | (join_sample(5678, 1234) << 96)


def test_delay_and_fill():
    model = UsxModel()
    program(model, [(4, 2, 7, 2, 3, 1024, 0)])
    outputs = []
    for n in range(6):
        result = model.frame(ALL_VALID, samples_with({7: (100 * (n + 1), -(n + 1))}))
        outputs.append(result.sectors[2])
    assert outputs == [(0, 0), (0, 0), (0, 0), (100, -1), (200, -2), (300, -3)]


def test_saturation():
    model = UsxModel()
    program(model, [(0, 0, 0, 0, 0, 1024, 0), (0, 1, 1, 0, 0, 1024, 0), (1, 0, 2, 1, 0, 2047, 0)])
    result = model.frame(ALL_VALID, samples_with({0: (30000, -30000), 1: (30000, -30000),
                                                  2: (32767, -32768)}))
    assert result.sectors[0] == (32767, -32768)
    assert result.sectors[1] == (32767, -32768)


def test_truncation_toward_minus_infinity():
    model = UsxModel()
    program(model, [(0, 0, 0, 0, 0, 512, 0), (0, 1, 1, 1, 0, 1, 0)])
    result = model.frame(ALL_VALID, samples_with({0: (-3, 3), 1: (-1, 1023)}))
    assert result.sectors[0] == (-2, 1)
    assert result.sectors[1] == (-1, 0)


def test_rounding_options():
    # Sector 0 holds 2.5 and 3.5, sector 1 holds 32767.5 and -32768.5 in I, -16383.0 in Q
    routes = [(0, 0, 0, 0, 0, 512, 0), (1, 0, 1, 1, 0, 1536, 0), (2, 0, 2, 2, 0, 1024, 512)]
    samples = samples_with({0: (5, 7), 1: (21845, 0), 2: (-32768, 1)})
    expected = {"truncate": [(2, 3), (32767, 0), (-32768, -16383)],
                "half_even": [(2, 4), (32767, 0), (-32768, -16383)]}
    for rounding, sectors in expected.items():
        model = UsxModel(rounding=rounding)
        program(model, routes)
        assert model.frame(ALL_VALID, samples).sectors[:3] == sectors, rounding

    # Revision B carries ECO A
    assert UsxModel().rounding == "truncate"
    assert UsxModel(revision_b=True).rounding == "half_even"
    try:
        usx.sector_value(0, "nearest")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown rounding was accepted")


def test_rounding_ties_and_limits():
    # Accumulator values in 1/1024 of an output LSB, with the truncated and the rounded result
    step = 1024
    half = 512
    cases = [
        (0, 0, 0),
        (1, 0, 0),
        (-1, -1, 0),
        (half, 0, 0),
        (-half, -1, 0),
        (1 * step + half, 1, 2),
        (2 * step + half, 2, 2),
        (3 * step + half, 3, 4),
        (-1 * step - half, -2, -2),
        (-2 * step - half, -3, -2),
        (-3 * step - half, -4, -4),
        (2 * step + half + 1, 2, 3),
        (2 * step + half - 1, 2, 2),
        (-2 * step - half + 1, -3, -2),
        (-2 * step - half - 1, -3, -3),
        (32766 * step + half, 32766, 32766),
        (32767 * step, 32767, 32767),
        (32767 * step + half - 1, 32767, 32767),
        (32767 * step + half, 32767, 32767),
        (32767 * step + half + 1, 32767, 32767),
        (32768 * step + half, 32767, 32767),
        (-32766 * step - half, -32767, -32766),
        (-32767 * step - half, -32768, -32768),
        (-32768 * step, -32768, -32768),
        (-32768 * step - half + 1, -32768, -32768),
        (-32768 * step - half, -32768, -32768),
        (-32768 * step - half - 1, -32768, -32768),
        (-32769 * step - half, -32768, -32768),
    ]
    for accumulator, truncated, rounded in cases:
        assert usx.sector_value(accumulator) == truncated, (accumulator, "truncate")
        assert usx.sector_value(accumulator, "truncate") == truncated, (accumulator, "truncate")
        assert usx.sector_value(accumulator, "half_even") == rounded, (accumulator, "half_even")

    # Every exact tie inside the range lands on an even value, every other value on the nearest
    for accumulator in range(-40 * step, 40 * step, 37):
        value = usx.sector_value(accumulator, "half_even")
        if accumulator % step == half:
            assert value % 2 == 0 and abs(value * step - accumulator) == half, accumulator
        else:
            assert abs(value * step - accumulator) < half, accumulator


def test_squelch_factor_scaling():
    for value in (-32768, -1, 0, 1, 32767):
        assert usx.scale(value, 256) == value
    assert usx.scale(-3, 128) == -2
    assert usx.scale(100, 248) == 96

    model = UsxModel()
    program(model, [(0, 0, 4, 0, 0, 1024, 0)], ctrl=0x801)
    result = model.frame(ALL_VALID, samples_with({4: (-32768, 32767)}))
    assert result.factors[4] == 256
    assert result.sectors[0] == (-32768, 32767)


def test_estimators():
    model = UsxModel()
    program(model, [(0, 0, 3, 0, 0, 1024, 0)])
    first = model.frame(ALL_VALID, samples_with({3: (100, 200)}))
    assert first.in_power[3] == 781
    assert first.sec_power[0] == 781
    model.frame(ALL_VALID, samples_with({3: (100, 200)}))
    assert model.read(usx.ADDR_IN_POWER + 12) == 781 - 12 + 781
    assert model.read(usx.ADDR_SEC_POWER) == 1550

    # Count a sample without valid as zero power
    model.frame(0, samples_with({3: (100, 200)}))
    assert model.read(usx.ADDR_IN_POWER + 12) == 1550 - 24


def test_squelch_decision_and_timing():
    model = UsxModel()
    model.write(usx.ADDR_SEC_TARGET, 0)
    model.write(usx.ADDR_SEC_TARGET + 8, 1_000_000_000)
    for i in (1, 2):
        model.write(usx.ADDR_MUTE_THR + 4 * i, 1_000_000)
        model.write(usx.ADDR_UNMUTE_THR + 4 * i, 2_000_000)

    # Input 1 feeds sector 0 (above target) and sector 1 (below), input 2 feeds sector 2 only
    program(model, [(0, 0, 0, 0, 0, 1024, 0), (0, 1, 1, 0, 0, 1024, 0),
                    (1, 0, 1, 1, 0, 1024, 0), (1, 1, 2, 2, 0, 1024, 0)], ctrl=0x801)

    factors = []
    flags = []
    sector1 = []
    for n in range(8):
        loud = n >= 6
        samples = samples_with({0: (20000, 0), 1: (20000 if loud else 100, 0), 2: (100, 0)})
        result = model.frame(ALL_VALID, samples)
        factors.append(result.factors[1])
        flags.append(result.muted[1])
        sector1.append(result.sectors[1][0])
        assert result.factors[0] == 256
        assert result.factors[2] == 256

    # Sample 3 is the first scaled by the decision that saw frame 0's sector output
    assert factors == [256, 256, 256, 248, 240, 232, 224, 232]
    assert flags == [False, False, False, True, True, True, True, False]
    assert sector1[:6] == [100, 100, 100, 96, 93, 90]
    assert model.read(usx.ADDR_SQ_FACTOR + 4) == 240

    # Settle an active input at full scale once strobes stop
    model.settle(40)
    assert model.read(usx.ADDR_SQ_FACTOR + 4) == 256
    assert model.read(usx.ADDR_SQ_FACTOR + 8) == 256


def test_fast_return_option():
    model = UsxModel(revision_b=True)
    model.write(usx.ADDR_SEC_TARGET, 0)
    model.write(usx.ADDR_MUTE_THR + 4, 1_000_000)
    model.write(usx.ADDR_UNMUTE_THR + 4, 100_000_000)
    program(model, [(0, 0, 0, 0, 0, 1024, 0), (0, 1, 1, 0, 0, 1024, 0)], ctrl=0x801)

    # Ramp input 1 down, then send one sample above four times its unmute threshold
    factors = []
    for n in range(8):
        loud = n == 5
        samples = samples_with({0: (20000, 0), 1: (30000, 0) if loud else (100, 0)})
        result = model.frame(ALL_VALID, samples)
        factors.append(result.factors[1])
    assert factors == [256, 256, 256, 248, 240, 232, 256, 256]
    assert model.read(usx.ADDR_FASTRET_STATUS) & 0x02

    # Clear the sticky bit and check that revision A never sets it
    model.write(usx.ADDR_FASTRET_STATUS, 0xFF)
    assert model.read(usx.ADDR_FASTRET_STATUS) & 0x02 == 0
    assert UsxModel().read(usx.ADDR_FASTRET_STATUS) == 0


def muted_input_one(**options):
    # Mute input 1 by a noisy sector 0, with 4 * UNMUTE_THR = 10000^2
    model = UsxModel(**options)
    model.write(usx.ADDR_SEC_TARGET, 0)
    model.write(usx.ADDR_MUTE_THR + 4, 4_000_000)
    model.write(usx.ADDR_UNMUTE_THR + 4, 25_000_000)
    program(model, [(0, 0, 0, 0, 0, 1024, 0), (0, 1, 1, 0, 0, 1024, 0)], ctrl=0x2001)
    for _ in range(12):
        model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: (100, 0)}))
    assert model.muted[1] and model.factor[1] == 0
    return model


def test_fast_return_threshold():
    # Equal power is not strong, one more is
    for pair, returned in (((9999, 0), False), ((10000, 0), False), ((10000, 1), True), ((0, -10000), False)):
        model = muted_input_one(fast_return=True)
        result = model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: pair}))
        assert result.fast_return[1] == returned
        assert model.read(usx.ADDR_FASTRET_STATUS) == (0x02 if returned else 0)
        after = model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: (100, 0)}))
        assert after.factors[1] == (256 if returned else 0)
        assert after.muted[1] == (not returned)


def test_fast_return_then_ramp():
    # The input mutes again at the next noisy decision and ramps down from 256
    model = muted_input_one(fast_return=True)
    model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: (10000, 1)}))
    factors = [model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: (100, 0)})).factors[1] for _ in range(3)]
    assert factors == [256, 224, 192]


def test_fast_return_flag_rules():
    # No flag for an input already at full scale, or without a strobe
    model = muted_input_one(fast_return=True)
    model.write(usx.ADDR_UNMUTE_THR, 1)
    result = model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: (100, 0)}))
    assert not result.fast_return[0] and model.read(usx.ADDR_FASTRET_STATUS) == 0
    model.settle(5)
    assert model.read(usx.ADDR_FASTRET_STATUS) == 0 and model.muted[1]

    # A ramping input that is no longer muted still counts as a return
    model.write(usx.ADDR_UNMUTE_THR + 4, 0)
    model.settle(1)
    assert not model.muted[1] and model.factor[1] == 32
    model.write(usx.ADDR_UNMUTE_THR + 4, 25_000_000)
    model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: (10000, 1)}))
    assert model.read(usx.ADDR_FASTRET_STATUS) == 0x02 and model.factor[1] == 256

    # Write 1 to clear, 0 leaves the bit
    model.write(usx.ADDR_FASTRET_STATUS, 0xFD)
    assert model.read(usx.ADDR_FASTRET_STATUS) == 0x02
    model.write(usx.ADDR_FASTRET_STATUS, 0x02)
    assert model.read(usx.ADDR_FASTRET_STATUS) == 0

    # Nothing while the loop is disabled
    model = muted_input_one(fast_return=True)
    model.write(usx.ADDR_CTRL, 0x2000)
    model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: (20000, 0)}))
    assert model.read(usx.ADDR_FASTRET_STATUS) == 0


def test_fast_return_option_alone():
    # ECO B alone keeps truncation, and ECO A alone has no fast return
    model = muted_input_one(fast_return=True)
    assert model.rounding == "truncate"
    model = muted_input_one(rounding="half_even")
    result = model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: (20000, 0)}))
    assert not result.fast_return[1] and model.read(usx.ADDR_FASTRET_STATUS) == 0
    assert model.frame(ALL_VALID, samples_with({1: (100, 0)})).factors[1] == 0

    # Several inputs return in one frame
    model = muted_input_one(fast_return=True)
    model.muted[3] = True
    model.factor[3] = 64
    model.unmute_thr[3] = 1
    model.frame(ALL_VALID, samples_with({0: (20000, 0), 1: (20000, 0), 3: (3, 0)}))
    assert model.read(usx.ADDR_FASTRET_STATUS) == 0x0A


# Sample and UNMUTE_THR for each input, with the flag that they give
STRONG_CASES = [
    ((200, 0), 9_999, True),
    ((200, 0), 10_000, False),
    ((200, 0), 10_001, False),
    ((176, 95), 10_000, True),
    ((176, 95), 10_001, False),
    ((-160, -120), 10_000, False),
    ((-32768, -32768), 0x1FFF_FFFF, True),
    ((-32768, -32768), 0x2000_0000, False),
]


def test_strong_input_flags():
    # Rotate the cases over the inputs, squelch enabled in every other round
    model = UsxModel()
    assert model.read(usx.ADDR_STRONG_INPUT) == 0
    for turn in range(usx.INPUTS):
        model.write(usx.ADDR_CTRL, 0x801 if turn % 2 == 0 else 0x800)
        pairs = {}
        expected = 0
        for i in range(usx.INPUTS):
            sample, threshold, strong = STRONG_CASES[(i + turn) % usx.INPUTS]
            model.write(usx.ADDR_UNMUTE_THR + 4 * i, threshold)
            pairs[i] = sample
            expected |= int(strong) << i
        model.frame(ALL_VALID, samples_with(pairs))
        assert model.read(usx.ADDR_STRONG_INPUT) == expected, f"turn {turn}"

    # Compare at 34 bits, and take a sample without valid as zero power
    thresholds = [0, 0, 0x4000_0000, 0xFFFF_FFFF, 0, 0, 0, 0]
    for i, threshold in enumerate(thresholds):
        model.write(usx.ADDR_UNMUTE_THR + 4 * i, threshold)
    loud = samples_with({i: (-32768, -32768) for i in range(usx.INPUTS)})
    model.frame(0xFE, loud)
    assert model.read(usx.ADDR_STRONG_INPUT) == 0xF2

    # Hold the last sample once strobes stop, and follow a new threshold at once
    model.settle(5)
    assert model.read(usx.ADDR_STRONG_INPUT) == 0xF2
    model.write(usx.ADDR_UNMUTE_THR + 4 * 7, 0x2000_0000)
    assert model.read(usx.ADDR_STRONG_INPUT) == 0x72
    model.write(usx.ADDR_UNMUTE_THR + 4 * 2, 0x1FFF_FFFF)
    assert model.read(usx.ADDR_STRONG_INPUT) == 0x76

    # Ignore writes, clear on reset
    model.write(usx.ADDR_STRONG_INPUT, 0)
    assert model.read(usx.ADDR_STRONG_INPUT) == 0x76
    model.reset()
    assert model.read(usx.ADDR_STRONG_INPUT) == 0


def test_conflicting_commit_refused():
    model = UsxModel()
    assert program(model, [(2, 0, 6, 0, 0, 1024, 0)]) == usx.OKAY
    assert program(model, [(2, 1, 6, 1, 0, 1024, 0)]) == usx.SLVERR
    assert model.read(usx.ADDR_STATUS) & usx.STATUS_COMMIT_REFUSED
    assert model.read(usx.ADDR_ACTIVE + 8 * 9) == 0


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name} {error}")
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
