#!/usr/bin/env python3
"""Sidelobe moves to a block-0 lag"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import resolve_vectors  # noqa: E402
import srs_model  # noqa: E402

HALF = srs_model.HALF


def block0_case(seed, next_long):
    """Return a second run at block-0 lag 60, with the first path at block
    lag 50 of block 1, whose copy rule moves to the copy of its image's lag,
    60 + 1,024 - 72 = 1,012, which lies in block 0."""
    settings, offsets = resolve_vectors.one_symbol_offsets(next_long, False)
    noise = resolve_vectors.SIDELOBE_NOISE
    profile = resolve_vectors.floor_profile(seed, noise)
    if offsets['gap']:
        for lag in range(offsets['gap'][0], offsets['gap'][1] + 1):
            profile[lag] = 0
    base = HALF + offsets['offset1']

    # Set the first path, the second run and the larger copy class
    resolve_vectors.put_excess(profile, base + 50, 1 << 30, noise)
    resolve_vectors.put_excess(profile, 60, 1 << 18, noise)
    resolve_vectors.put_excess(profile, 60 + HALF - offsets['image1'], 1 << 20, noise)
    label = 'sidelobe move to lag 1,012, base %d' % base
    case = resolve_vectors.shaped_case(label, profile, settings, offsets, base + 50, 60)

    # Check that only the sidelobe test lets the move stand
    found_path = resolve_vectors.found_path_of(profile, settings, offsets, base + 50, noise)
    kind = resolve_vectors.echo_test(profile, settings, offsets, 60, noise, found_path)
    if kind != 'sidelobe':
        raise RuntimeError('%s: the one-symbol tests give %s' % (label, kind))
    print('moved_to_block0: %s gives %s in %d reads' % (label, case['result'], case['reads']), flush=True)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    cases = [block0_case(4300, False), block0_case(4301, True)]
    resolve_vectors.write(args.out, cases, 2)
    print('moved_to_block0: %d cases to %s' % (len(cases), args.out))


if __name__ == '__main__':
    main()
