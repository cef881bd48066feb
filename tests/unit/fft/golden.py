#!/usr/bin/env python3
# ============================================================================
# golden.py  Exact transform model and vectors for the unit tests
# ============================================================================

import argparse
import math
import os
import random

POINTS = 512
STAGES = 9


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


def twiddles(error_at=None):
    tc = []
    ts = []
    for m in range(256):
        angle = 2.0 * math.pi * m / POINTS
        tc.append(round_half_away(16384 * math.cos(angle)))
        ts.append(round_half_away(16384 * math.sin(angle)))
    if error_at is not None:
        tc[error_at] += 1
    return tc, ts


class Saturation:
    def __init__(self):
        self.count = [0] * STAGES

    def sat16(self, stage, value):
        if value > 32767:
            self.count[stage] += 1
            return 32767
        if value < -32768:
            self.count[stage] += 1
            return -32768
        return value


def bitrev9(n):
    return int(f"{n:09b}"[::-1], 2)


# Forward transform
def forward(block, table, saturation):
    tc, ts = table
    x = list(block)
    for s in range(STAGES):
        span = 256 >> s
        y = list(x)
        for g in range(0, POINTS, 2 * span):
            for k in range(span):
                a_re, a_im = x[g + k]
                b_re, b_im = x[g + k + span]
                m = k << s
                w_re, w_im = tc[m], -ts[m]
                y[g + k] = (
                    saturation.sat16(s, ((a_re + b_re) * 16384 + 16384) >> 15),
                    saturation.sat16(s, ((a_im + b_im) * 16384 + 16384) >> 15),
                )
                d_re = a_re - b_re
                d_im = a_im - b_im
                p_re = d_re * w_re - d_im * w_im
                p_im = d_re * w_im + d_im * w_re
                y[g + k + span] = (
                    saturation.sat16(s, (p_re + 16384) >> 15),
                    saturation.sat16(s, (p_im + 16384) >> 15),
                )
        x = y
    return x


# Inverse transform
def inverse(block, table, saturation):
    tc, ts = table
    y = list(block)
    for s in range(STAGES):
        span = 1 << s
        z = list(y)
        for g in range(0, POINTS, 2 * span):
            for k in range(span):
                a_re, a_im = y[g + k]
                b_re, b_im = y[g + k + span]
                m = k * (256 >> s)
                v_re, v_im = tc[m], ts[m]
                t_re = b_re * v_re - b_im * v_im
                t_im = b_re * v_im + b_im * v_re
                z[g + k] = (
                    saturation.sat16(s, (a_re * 16384 + t_re + 16384) >> 15),
                    saturation.sat16(s, (a_im * 16384 + t_im + 16384) >> 15),
                )
                z[g + k + span] = (
                    saturation.sat16(s, (a_re * 16384 - t_re + 16384) >> 15),
                    saturation.sat16(s, (a_im * 16384 - t_im + 16384) >> 15),
                )
        y = z
    return y


# Stimulus blocks
def sample_block(rng, kind):
    if kind == "samples":
        return [((rng.randrange(-2048, 2048)) << 4, (rng.randrange(-2048, 2048)) << 4)
                for _ in range(POINTS)]
    if kind == "full":
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                for _ in range(POINTS)]
    if kind == "extreme":
        values = (-32768, 32767)
        return [(rng.choice(values), rng.choice(values)) for _ in range(POINTS)]
    if kind == "step":
        return [(32767, 32767) if n < POINTS // 2 else (-32768, -32768) for n in range(POINTS)]
    if kind == "square":
        # A square wave of half-period 2^r passes the earlier forward stages
        # unchanged and saturates the difference branch of one late stage.
        half_period = 1 << rng.randrange(STAGES)
        return [(32767, 32767) if (n // half_period) % 2 == 0 else (-32768, -32768)
                for n in range(POINTS)]
    if kind == "tone":
        bin_index = rng.randrange(POINTS)
        amplitude = rng.randrange(1000, 32000)
        return [(round_half_away(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS)),
                 round_half_away(amplitude * math.sin(2 * math.pi * bin_index * n / POINTS)))
                for n in range(POINTS)]
    if kind == "pulse":
        return pulse_block(rng, rng.randrange(POINTS))
    if kind == "impulse":
        block = [(0, 0)] * POINTS
        block[rng.randrange(POINTS)] = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        return block
    raise ValueError(kind)


# A tone in bit-reversed order, so that the inverse transform gives an
# impulse at time n and every stage has one butterfly at full amplitude. A
# sweep over n puts every twiddle entry under full amplitude in some block.
def pulse_block(rng, time):
    amplitude = rng.randrange(20000, 32000)
    phase = rng.random() * 2 * math.pi
    block = [(0, 0)] * POINTS
    for n in range(POINTS):
        angle = 2 * math.pi * time * bitrev9(n) / POINTS + phase
        block[n] = (round_half_away(amplitude * math.cos(angle)),
                    round_half_away(amplitude * math.sin(angle)))
    return block


KINDS = ["samples", "full", "extreme", "step", "square", "tone", "pulse", "impulse"]


# Sweep blocks load each twiddle entry at full amplitude: a tone at every
# bin for the forward transform, an impulse at every time for the inverse.
def sweep_block(rng, transform, index):
    if transform == "ifft":
        return pulse_block(rng, index + 256 * rng.randrange(2))
    amplitude = rng.randrange(20000, 32000)
    frequency = index + 256 * rng.randrange(2)
    return [(round_half_away(amplitude * math.cos(2 * math.pi * frequency * n / POINTS)),
             round_half_away(amplitude * math.sin(2 * math.pi * frequency * n / POINTS)))
            for n in range(POINTS)]


def word(pair):
    re, im = pair
    return f"{((im & 0xFFFF) << 16) | (re & 0xFFFF):08x}"


def write_lines(path, lines):
    with open(path, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")


# Vectors from a case of the top-level testbench and its unit dumps
def case_vectors(transform, case):
    def signed(value, bits):
        return value - (1 << bits) if value >= 1 << (bits - 1) else value

    def words(name):
        with open(os.path.join(case, name), encoding="ascii") as handle:
            return [int(line, 16) for line in handle if line.strip()]

    if transform == "fft":
        lines = words("samples.hex")
        start = next(n for n, line in enumerate(lines) if line >> 24)
        samples = [(signed((line >> 12) & 0xFFF, 12) << 4, signed(line & 0xFFF, 12) << 4)
                   for line in lines[start:]]
        expected = words("fft_out.hex")
    else:
        samples = [(signed(word & 0xFFFF, 16), signed(word >> 16, 16))
                   for word in words("pre_out.hex")]
        expected = words("ifft_out.hex")
    blocks = len(expected) // POINTS
    stimulus = [word(pair) for pair in samples[:blocks * POINTS]]
    if len(stimulus) != blocks * POINTS or blocks < 2:
        raise SystemExit(f"golden: {case} has no whole {transform} blocks")
    return stimulus, [f"{value:08x}" for value in expected], blocks


def main():
    parser = argparse.ArgumentParser(description="Write transform test vectors.")
    parser.add_argument("transform", choices=["fft", "ifft"])
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=8)
    parser.add_argument("--twiddle-error", type=int, default=None,
                        help="add 1 to TC[M] in the expected results only")
    parser.add_argument("--sweep", action="store_true",
                        help="one sweep block per twiddle entry, then one random block")
    parser.add_argument("--case", help="take the blocks of a test case and its unit dumps")
    args = parser.parse_args()

    if args.case:
        stimulus, expected, blocks = case_vectors(args.transform, args.case)
        os.makedirs(args.directory, exist_ok=True)
        write_lines(os.path.join(args.directory, "stimulus.hex"), stimulus)
        write_lines(os.path.join(args.directory, "expected.hex"), expected)
        write_lines(os.path.join(args.directory, "bad.hex"), ["0"] * blocks)
        write_lines(os.path.join(args.directory, "blocks.hex"), [f"{blocks:08x}"])
        print(f"golden: {args.transform} from {args.case}, {blocks} blocks")
        return

    rng = random.Random(args.seed)
    table = twiddles(args.twiddle_error)
    saturation = Saturation()
    os.makedirs(args.directory, exist_ok=True)

    if args.sweep:
        kinds = [f"sweep{n}" for n in range(256)] + ["full"]
    else:
        kinds = [KINDS[n % len(KINDS)] for n in range(args.blocks)]
        rng.shuffle(kinds)
    stimulus = []
    expected = []
    bad = []
    for kind in kinds:
        if kind.startswith("sweep"):
            block = sweep_block(rng, args.transform, int(kind[5:]))
        else:
            block = sample_block(rng, kind)
        if args.transform == "fft":
            result = forward(block, table, saturation)
        else:
            result = inverse(block, table, saturation)
        stimulus += [word(pair) for pair in block]
        expected += [word(pair) for pair in result]
        bad.append(f"{rng.randrange(2):x}")

    write_lines(os.path.join(args.directory, "stimulus.hex"), stimulus)
    write_lines(os.path.join(args.directory, "expected.hex"), expected)
    write_lines(os.path.join(args.directory, "bad.hex"), bad)
    write_lines(os.path.join(args.directory, "blocks.hex"), [f"{len(kinds):08x}"])
    if args.sweep:
        print(f"golden: {args.transform} seed {args.seed}, sweep of {len(kinds)} blocks")
    else:
        print(f"golden: {args.transform} seed {args.seed}, {len(kinds)} blocks ({', '.join(kinds)})")
    print(f"golden: saturations per stage {saturation.count}")


if __name__ == "__main__":
    main()
