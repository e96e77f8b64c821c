#!/usr/bin/env python3
"""Partition testbench vectors"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import srs_model as model  # noqa: E402

RING_SAMPLES = 4096
BODY = 1024
# Body starts in ring samples, with a 96-sample prefix between them
BODY_STARTS = (0, 1120, 2240)
# Path delay of the known sequence in the window of each block
DELAYS = (100, 200)
AMPLITUDE = 2000
NOISE = 50


def lcg(seed):
    state = seed
    while True:
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        yield state


def sequence(count, seed):
    draw = lcg(seed)
    points = []
    for _ in range(count):
        value = next(draw)
        points.append((AMPLITUDE if value & 1 else -AMPLITUDE, AMPLITUDE if value & 2 else -AMPLITUDE))
    return points


def window_position(block, n):
    """Ring sample of point n of a block's window."""
    body = block + n // BODY
    return BODY_STARTS[body] + n % BODY


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: part_vectors.py OUT_DIR BFLY_UNITS')
    out_dir = sys.argv[1]
    units = int(sys.argv[2])
    blocks = 1 if units == 1 else 2
    os.makedirs(out_dir, exist_ok=True)

    # Fill the ring with noise, then add the sequence at each block's delay
    draw = lcg(7)
    ring = [[next(draw) % (2 * NOISE + 1) - NOISE, next(draw) % (2 * NOISE + 1) - NOISE]
            for _ in range(RING_SAMPLES)]
    known = sequence(BODY, 11)
    for block in range(blocks):
        for k, (i_part, q_part) in enumerate(known):
            position = window_position(block, DELAYS[block] + k)
            ring[position][0] += i_part
            ring[position][1] += q_part

    # Reference: the spectrum of the known sequence padded to 2,048 points, in store order
    padded = known + [(0, 0)] * (model.POINTS - BODY)
    reference_points, _ = model.forward_fft(padded)
    reference = model.reference_words(reference_points)

    # Run the blocks of two symbols, the second block after a long prefix in the first symbol
    runs = []
    for symbol in range(2):
        for block in range(blocks):
            runs.append((block, symbol == 0, symbol == 0 and block == 1))
    results = []
    for block, first, long_prefix in runs:
        window = [tuple(ring[window_position(block, n)]) for n in range(model.POINTS)]
        lags, exponent = model.block(window, reference_points)
        results.append((lags, exponent))

    # Pick the power shift that keeps the sums within 32 bits
    peak = 0
    for lags, exponent in results:
        for i_part, q_part in lags:
            peak = max(peak, (i_part * i_part + q_part * q_part) << (2 * exponent))
    power_shift = max(0, (2 * peak).bit_length() - 32 + 2)

    profile = [0] * (model.HALF * blocks)
    for (block, first, long_prefix), (lags, exponent) in zip(runs, results):
        values = model.block_powers([p[0] for p in lags], [p[1] for p in lags], exponent, power_shift)
        model.accumulate(profile, values, block, first, long_prefix)

    # Write the files
    with open(os.path.join(out_dir, 'samples.hex'), 'w') as f:
        for i_part, q_part in ring:
            f.write('%08x\n' % (((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)))
    with open(os.path.join(out_dir, 'reference.hex'), 'w') as f:
        for word in reference:
            f.write('%032x\n' % word)
    with open(os.path.join(out_dir, 'blocks.hex'), 'w') as f:
        for (block, first, long_prefix), (lags, exponent) in zip(runs, results):
            seg0 = BODY_STARTS[block] // 4
            seg1 = BODY_STARTS[block + 1] // 4
            word = (seg0 << 24) | (seg1 << 14) | (block << 13) | (int(first) << 12) | (int(long_prefix) << 11)
            word |= (power_shift << 5) | exponent
            f.write('%09x\n' % word)
    with open(os.path.join(out_dir, 'profile.hex'), 'w') as f:
        for value in profile:
            f.write('%08x\n' % value)

    top = sorted(range(len(profile)), key=lambda lag: profile[lag], reverse=True)[:3]
    print('part_vectors: %d blocks, power shift %d, exponents %s, strongest lags %s'
          % (len(runs), power_shift, [r[1] for r in results], top))


if __name__ == '__main__':
    main()
