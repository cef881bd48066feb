#!/usr/bin/env python3
# ============================================================================
# gen_bias.py  Rounding bias tables of the prefilter
# ============================================================================

import argparse
import math
from fractions import Fraction

POINTS = 512
STAGES = 9
SCALE = 16384
INPUT_FRACTION_BITS = 4
TABLE_SCALE = 64

# Expected error of an output that rounds a half up with probability 1/2
TIE = Fraction(1, 4)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


TC = [round_half_away(SCALE * math.cos(2.0 * math.pi * m / POINTS)) for m in range(256)]
TS = [round_half_away(SCALE * math.sin(2.0 * math.pi * m / POINTS)) for m in range(256)]


def product(value, twiddle):
    return (value[0] * twiddle[0] - value[1] * twiddle[1],
            value[0] * twiddle[1] + value[1] * twiddle[0])


def shift15(value):
    return (value[0] / 32768, value[1] / 32768)


def add_tie(value):
    return (value[0] + TIE, value[1] + TIE)


# ----------------------------------------------------------------------------
# Expected error at the output of each transform
# ----------------------------------------------------------------------------

# An output whose product is an exact multiple of 2^14 (the sum path, and the
# difference path at m = 0 and m = 128) lands on a half whenever the sum or
# difference is odd. The forward transform's input carries four zero fraction
# bits, so such an output rounds exactly while both its inputs are known to be
# even. Products with any other twiddle leave a fraction of 15 random bits,
# whose mean rounding error is 2^-16 and is neglected.
def forward_error():
    error = [(Fraction(0), Fraction(0))] * POINTS
    zero_bits = [INPUT_FRACTION_BITS] * POINTS
    for stage in range(STAGES):
        span = 256 >> stage
        next_error = list(error)
        next_bits = [0] * POINTS
        for base in range(0, POINTS, 2 * span):
            for k in range(span):
                a, b = base + k, base + k + span
                m = k << stage
                even = min(zero_bits[a], zero_bits[b])
                total = ((error[a][0] + error[b][0]) / 2, (error[a][1] + error[b][1]) / 2)
                difference = (error[a][0] - error[b][0], error[a][1] - error[b][1])
                rotated = shift15(product(difference, (TC[m], -TS[m])))
                if even:
                    next_bits[a] = even - 1
                else:
                    total = add_tie(total)
                if m in (0, 128):
                    if even:
                        next_bits[b] = even - 1
                    else:
                        rotated = add_tie(rotated)
                next_error[a] = total
                next_error[b] = rotated
        error = next_error
        zero_bits = next_bits
    return error


# The prefilter leaves a fraction of random bits, so every output at m = 0 and
# m = 128 of the inverse transform lands on a half with probability 1/2.
def inverse_error():
    error = [(Fraction(0), Fraction(0))] * POINTS
    for stage in range(STAGES):
        span = 1 << stage
        next_error = list(error)
        for base in range(0, POINTS, 2 * span):
            for k in range(span):
                a, b = base + k, base + k + span
                m = k * (256 >> stage)
                term = product(error[b], (TC[m], TS[m]))
                upper = shift15((error[a][0] * SCALE + term[0], error[a][1] * SCALE + term[1]))
                lower = shift15((error[a][0] * SCALE - term[0], error[a][1] * SCALE - term[1]))
                if m in (0, 128):
                    upper = add_tie(upper)
                    lower = add_tie(lower)
                next_error[a] = upper
                next_error[b] = lower
        error = next_error
    return error


# The spectrum that the inverse transform turns into a given time signal is
# 512 times the signal's forward transform, without rounding.
def spectrum_of(signal):
    values = list(signal)
    for stage in range(STAGES):
        span = 256 >> stage
        next_values = list(values)
        for base in range(0, POINTS, 2 * span):
            for k in range(span):
                a, b = base + k, base + k + span
                m = k << stage
                next_values[a] = ((values[a][0] + values[b][0]) / 2, (values[a][1] + values[b][1]) / 2)
                difference = (values[a][0] - values[b][0], values[a][1] - values[b][1])
                next_values[b] = shift15(product(difference, (TC[m], -TS[m])))
        values = next_values
    return [(POINTS * re, POINTS * im) for re, im in values]


# Both errors are the same in I and Q, so each table holds one value per
# position. Exact halves do occur, so the tables round exact fractions half
# up.
def scaled(value):
    return math.floor(value * TABLE_SCALE + Fraction(1, 2))


def tables():
    forward = forward_error()
    inverse = spectrum_of(inverse_error())
    rows = []
    for n in range(POINTS):
        if forward[n][0] != forward[n][1]:
            raise SystemExit(f"gen_bias: forward error of position {n} differs in I and Q")
        if inverse[n][0] != inverse[n][1]:
            raise SystemExit(f"gen_bias: inverse error of position {n} differs in I and Q")
        rows.append((scaled(forward[n][0]), scaled(inverse[n][0])))
    for n, row in enumerate(rows):
        if not (0 <= row[0] < 256 and 0 <= row[1] < 1024):
            raise SystemExit(f"gen_bias: entry {n} {row} does not fit the table")
    return rows


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def render_rtl(rows, command):
    lines = [
        "// " + "=" * 76,
        "// rsse_bias_rom.sv  Rounding bias tables of the prefilter",
        f"// Generated by {command}, do not edit",
        "// " + "=" * 76,
        "",
        "module rsse_bias_rom (",
        "  input  logic [8:0] position,",
        "  output logic [7:0] forward,",
        "  output logic [9:0] inverse",
        ");",
        "",
        "  logic [17:0] word;",
        "",
        "  always_comb begin",
        "    case (position)",
    ]
    for n, (forward, inverse) in enumerate(rows):
        lines.append(f"      9'd{n:<3d}: word = {{8'd{forward:<3d}, 10'd{inverse:<3d}}};")
    lines += [
        "    endcase",
        "  end",
        "",
        "  assign forward = word[17:10];",
        "  assign inverse = word[9:0];",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def render_model(rows, command):
    lines = [
        "/* " + "=" * 74,
        " * rsse_bias.h  Rounding bias tables of the prefilter",
        f" * Generated by {command}, do not edit",
        " * " + "=" * 73 + " */",
        "",
        "#ifndef RSSE_BIAS_H",
        "#define RSSE_BIAS_H",
        "",
        "/* forward and inverse, per stream position, in 1/64 LSB */",
        "static const int rsse_bias[512][2] = {",
    ]
    for n, row in enumerate(rows):
        lines.append(f"    {{{row[0]:3d}, {row[1]:3d}}},  /* {n:3d} */")
    lines += [
        "};",
        "",
        "#endif",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the prefilter's rounding bias tables.")
    parser.add_argument("rtl", help="SystemVerilog ROM to write")
    parser.add_argument("model", help="C header of the model to write")
    args = parser.parse_args()

    # The banners name the command that writes the committed files, also when
    # a check writes copies elsewhere.
    command = "python3 scripts/gen_bias.py rtl/rsse_bias_rom.sv model/rsse_bias.h"
    rows = tables()
    with open(args.rtl, "w", encoding="ascii") as handle:
        handle.write(render_rtl(rows, command))
    with open(args.model, "w", encoding="ascii") as handle:
        handle.write(render_model(rows, command))


if __name__ == "__main__":
    main()
