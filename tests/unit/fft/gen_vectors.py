#!/usr/bin/env python3
"""Write FFT engine test vectors from the reference model.

Each case is one block: a window of 2,048 points, a reference spectrum in
store order, and the model's 1,024 kept lags and block exponent.
"""

import argparse
import cmath
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import srs_model  # noqa: E402

POINTS = 2048


def word16(value):
    return value & 0xFFFF


def point_hex(point):
    return f"{word16(point[0]):04x}{word16(point[1]):04x}"


def random_points(rng, low, high):
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(POINTS)]


def corner_points(rng):
    return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(POINTS)]


def tone(bin_number, amplitude, delay=0):
    points = []
    for n in range(POINTS):
        value = amplitude * cmath.exp(2j * cmath.pi * bin_number * (n - delay) / POINTS)
        points.append((round(value.real), round(value.imag)))
    return points


def spectrum(points):
    """Store-order spectrum of a sequence, scaled up to use the 16-bit range."""
    result, _ = srs_model.forward_fft(points)
    peak = max(max(abs(i), abs(q)) for i, q in result) or 1
    scale = 32767 // peak
    return [(i * scale, q * scale) for i, q in result]


def inverse_saturation():
    """Impulse window and a reference that drive inverse stage 2 into saturation.

    The impulse makes every forward bin (16383, 0), so the multiply gives
    about half the conjugate reference. Each group of 8 points then becomes,
    after inverse stages 0 and 1, a point (32767, 0) paired with a point
    (32767, -32767) at the 45 degree twiddle, whose sum passes 32,767 after
    the stage shift.
    """
    window = [(0, 0)] * POINTS
    window[0] = (16383, 0)
    target = [(16383, 0), (-16383, 0), (0, -16383), (0, 16383),
              (16383, -16383), (-16383, 16383), (-16383, -16383), (16383, 16383)]
    reference = []
    for p in range(POINTS):
        i, q = target[p % 8]
        reference.append((min(2 * i, 32767), min(-2 * q, 32767)))
    return window, reference


def hand_cases(rng):
    impulse = [(0, 0)] * POINTS
    impulse[5] = (20000, -3000)
    chirp = [(round(9000 * cmath.exp(1j * 0.0007 * n * n).real),
              round(9000 * cmath.exp(1j * 0.0007 * n * n).imag)) for n in range(POINTS)]
    delayed = chirp[-300:] + chirp[:-300]
    return [
        ("impulse", impulse, random_points(rng, -32768, 32767)),
        ("tone", tone(37, 12000), spectrum(tone(37, 12000, delay=100))),
        ("chirp_delay_300", delayed, spectrum(chirp)),
        ("full_scale_corners", corner_points(rng), corner_points(rng)),
        ("all_minimum", [(-32768, -32768)] * POINTS, [(-32768, -32768)] * POINTS),
        ("all_maximum", [(32767, 32767)] * POINTS, [(32767, -32768)] * POINTS),
        ("zero", [(0, 0)] * POINTS, random_points(rng, -32768, 32767)),
        ("small", random_points(rng, -4000, 4000), random_points(rng, -32768, 32767)),
        ("inverse_saturation", *inverse_saturation()),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--random", type=int, default=8, help="random cases after the hand cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", help="keep only the case of this name")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = hand_cases(rng)
    for n in range(args.random):
        limit = rng.choice((2000, 16383, 32767))
        cases.append((f"random_{n}_pm{limit}", random_points(rng, -limit - 1, limit),
                      random_points(rng, -32768, 32767)))
    if args.only:
        cases = [case for case in cases if case[0] == args.only]
        if not cases:
            sys.exit(f"no case named {args.only}")

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "window.hex", "w") as window_file, \
            open(args.out / "reference.hex", "w") as reference_file, \
            open(args.out / "lags.hex", "w") as lag_file, \
            open(args.out / "exponent.hex", "w") as exponent_file, \
            open(args.out / "cases.txt", "w") as name_file:
        for name, window, reference in cases:
            lags, exponent = srs_model.block(window, reference)
            for w in range(POINTS // 4):
                window_file.write("".join(point_hex(p) for p in reversed(window[4 * w:4 * w + 4])) + "\n")
            for p in reference:
                reference_file.write(point_hex(p) + "\n")
            for p in lags:
                lag_file.write(point_hex(p) + "\n")
            exponent_file.write(f"{exponent:02x}\n")
            name_file.write(name + "\n")
            print(f"case {name}: exponent {exponent}")
    print(f"wrote {len(cases)} cases to {args.out}")


if __name__ == "__main__":
    main()
