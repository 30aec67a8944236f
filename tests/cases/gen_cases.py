# Bench case generator

import argparse
import math
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import usx_model as usx
from usx_model import UsxModel, join_sample, route_word, gain_word

LANES = 2
SETTLE_FRAMES = 300
END_MARKER = "FFF00000000"


def clip16(value):
    return max(-32768, min(32767, value))


def noise(rng, sigma):
    return join_sample(clip16(round(rng.gauss(0, sigma))), clip16(round(rng.gauss(0, sigma))))


def tone(n, amplitude, cycles_per_frame, phase=0.0):
    angle = 2 * math.pi * cycles_per_frame * n + phase
    return join_sample(clip16(round(amplitude * math.cos(angle))),
                       clip16(round(amplitude * math.sin(angle))))


def route_writes(routes):
    # Turn (slot, lane, input, sector, delay, gain_i, gain_q) into shadow writes
    writes = []
    for slot, lane, source, sector, delay, gain_i, gain_q in routes:
        address = usx.ADDR_SHADOW + 8 * (usx.MAX_LANES * slot + lane)
        writes.append((address, route_word(source, sector, delay)))
        writes.append((address + 4, gain_word(gain_i, gain_q)))
    return writes


def run_model(config, frames, rounding="truncate", fast_return=False):
    model = UsxModel(lanes=LANES, rounding=rounding, fast_return=fast_return)
    for address, data in config:
        response = model.write(address, data)
        if response != usx.OKAY:
            raise RuntimeError(f"write {address:03X} answered {response}")
    results = [model.frame(valid, samples) for valid, samples in frames]
    model.settle(SETTLE_FRAMES)
    return model, results


def save_case(directory, name, config, frames, model, results, kinds=None):
    end = model.end_state()

    # Check that every factor has settled to its end of the range
    for i in range(usx.INPUTS):
        expected = 0 if end["muted"][i] else usx.UNITY_FACTOR
        if end["factors"][i] != expected:
            raise RuntimeError(f"{name}: input {i} has not settled")

    muted = sum(1 << i for i in range(usx.INPUTS) if end["muted"][i])
    files = {
        "cfg": [f"{address:03X}{data:08X}" for address, data in config] + [END_MARKER],
        "in": [f"{valid:02X}" + "".join(f"{samples[i]:08X}" for i in reversed(range(usx.INPUTS)))
               for valid, samples in frames],
        "out": [f"{result.out_word:032X}" for result in results],
        "end": [f"{muted:08X}"] + [f"{value:08X}" for value in end["in_power"] + end["sec_power"]],
        "meta": [f"{len(frames):08X}"],
    }

    directory.mkdir(parents=True, exist_ok=True)
    for kind, lines in files.items():
        if kinds is not None and kind not in kinds:
            continue
        path = directory / f"{name}.{kind}.mem"
        path.write_text("\n".join(lines) + "\n")
        print(f"  wrote {path.name}: {len(lines)} lines, {path.stat().st_size} bytes")
    print(f"  end state: muted {muted:02X}, IN_POWER "
          + " ".join(f"{value:08X}" for value in end["in_power"])
          + ", SEC_POWER " + " ".join(f"{value:08X}" for value in end["sec_power"]))


def squelch_ramp(rng):
    frame_count = 150
    return_frame = 60

    # Set thresholds, targets and squelch control
    mute_thr = 1_000_000
    unmute_thr = 8_000_000
    targets = [1_000_000, 40_000, 1_000_000, 5_000_000]
    config = [(usx.ADDR_CTRL, 0x00000801)]
    for i in range(usx.INPUTS):
        config.append((usx.ADDR_MUTE_THR + 4 * i, mute_thr))
        config.append((usx.ADDR_UNMUTE_THR + 4 * i, unmute_thr))
    for k, target in enumerate(targets):
        config.append((usx.ADDR_SEC_TARGET + 4 * k, target))

    # Program routes with input 1 and input 4 each feeding two sectors
    routes = [
        (0, 0, 0, 0, 2, 1024, 0),
        (0, 1, 1, 0, 0, 900, -200),
        (2, 1, 5, 2, 1, 0, 1000),
        (1, 0, 1, 1, 3, 1024, 0),
        (1, 1, 4, 2, 0, 800, 300),
        (2, 0, 2, 1, 5, 1000, 0),
        (3, 0, 3, 1, 0, 1024, 0),
        (4, 1, 4, 3, 7, 1024, 0),
        (5, 0, 6, 3, 2, -1024, 0),
        (6, 0, 7, 2, 4, 700, 700),
        (7, 1, 3, 1, 12, 512, 0),
    ]
    config += route_writes(routes) + [(usx.ADDR_COMMIT, 1)]

    # Build tones, idle noise and invalid stretches
    frames = []
    for n in range(frame_count):
        samples = [
            tone(n, 12000, 0.07),
            noise(rng, 300),
            noise(rng, 250),
            tone(n, 10000, -0.11, 1.0) if n >= return_frame else noise(rng, 300),
            noise(rng, 200),
            tone(n, 15000, 0.031, 2.0),
            noise(rng, 300),
            noise(rng, 200),
        ]
        valid = 0xFF
        if rng.random() < 0.4:
            valid &= ~(1 << 2)
            samples[2] = rng.getrandbits(32)
        if 40 <= n < 80:
            valid &= ~(1 << 7)
            samples[7] = rng.getrandbits(32)
        frames.append((valid, samples))

    model, results = run_model(config, frames)

    # Confirm that the case shows what it was built for
    factors = [[result.factors[i] for result in results] for i in range(usx.INPUTS)]
    assert factors[3][return_frame - 1] == 0 and factors[3][-1] == usx.UNITY_FACTOR
    assert all(value == usx.UNITY_FACTOR for value in factors[6])
    assert all(model.muted[i] for i in (1, 2, 4, 7))
    assert not any(model.muted[i] for i in (0, 3, 5, 6))

    # Keep every end estimate well clear of its thresholds
    for value in model.in_power:
        assert value < mute_thr // 2 or value > 2 * unmute_thr
    for value, target in zip(model.sec_power, targets):
        assert value < target // 2 or value > 2 * target
    return config, frames, model, results


def routes_mixed(rng):
    frame_count = 80

    # Disable squelch with thresholds that would mute every input if it ran
    config = [(usx.ADDR_CTRL, 0x00001000)]
    for i in range(usx.INPUTS):
        config.append((usx.ADDR_MUTE_THR + 4 * i, 0xFFFFFFFF))
        config.append((usx.ADDR_UNMUTE_THR + 4 * i, 0xFFFFFFFF))
    for k in range(usx.SECTORS):
        config.append((usx.ADDR_SEC_TARGET + 4 * k, 0))

    # Fill every entry with distinct inputs in each slot
    routes = []
    for slot in range(usx.SLOTS):
        for lane, source in enumerate(rng.sample(range(usx.INPUTS), LANES)):
            gain_i = rng.randint(-2048, 2047)
            gain_q = rng.randint(-2048, 2047)
            routes.append([slot, lane, source, rng.randrange(usx.SECTORS),
                           rng.randint(0, 40), gain_i, gain_q])

    # Force the gain and delay extremes onto a few entries
    routes[0][4:] = [0, -2048, 2047]
    routes[4][4:] = [40, 2047, -2048]
    routes[9][4:] = [0, -2048, -2048]
    routes[14][4:] = [40, 2047, 2047]
    routes[15][4:] = [1, 1024, 0]
    config += route_writes(routes) + [(usx.ADDR_COMMIT, 1)]

    # Mix full-scale, extreme and small frames
    frames = []
    for n in range(frame_count):
        kind = rng.random()
        samples = []
        for i in range(usx.INPUTS):
            if kind < 0.6:
                samples.append(rng.getrandbits(32))
            elif kind < 0.75:
                samples.append(join_sample(rng.choice((-32768, 32767, 0)),
                                           rng.choice((-32768, 32767, 0))))
            else:
                samples.append(join_sample(rng.randint(-2000, 2000), rng.randint(-2000, 2000)))
        valid = 0
        for i in range(usx.INPUTS):
            if rng.random() < 0.85:
                valid |= 1 << i
        frames.append((valid, samples))

    model, results = run_model(config, frames)

    # Require both saturated and unsaturated sector samples
    values = [part for result in results[40:] for pair in result.sectors for part in pair]
    saturated = sum(1 for value in values if value in (-32768, 32767))
    assert 0 < saturated < len(values)
    assert not any(model.muted)
    return config, frames, model, results


CASES = [
    ("squelch_ramp", squelch_ramp, 0x5C1),
    ("routes_mixed", routes_mixed, 0x2B7),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=HERE)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    for name, build, seed in CASES:
        print(f"case {name}, seed {seed:#x}")
        config, frames, model, results = build(random.Random(seed))
        print(f"  {len(config)} register writes, {len(frames)} frames")
        save_case(args.out, name, config, frames, model, results)

        # ECO A rounds half to even, which changes only the outputs and the end state
        model, results = run_model(config, frames, rounding="half_even")
        print("  ECO A, rounded half to even")
        save_case(args.out / "eco_a", name, config, frames, model, results, kinds=("out", "end"))

        # ECO B returns strong inputs at full scale, which changes the outputs and the end state
        model, results = run_model(config, frames, fast_return=True)
        print("  ECO B, fast return of strong inputs")
        save_case(args.out / "eco_b", name, config, frames, model, results, kinds=("out", "end"))
    print("all cases written")


if __name__ == "__main__":
    main()
