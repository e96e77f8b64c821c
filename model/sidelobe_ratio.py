#!/usr/bin/env python3
"""Measure the sidelobes that a one-symbol block-1 path casts in block 0.

One clean path at a random delay of 1,130 to 2,089, one symbol, 1,020
random-phase subcarriers of the comb at 1,500 LSB rms, a power shift of 26,
8 cells a side, guard 3 and scale 0x80; 40 paths for each comb and noise.
For each block-0 lag L from the path's block lag u on, outside the lags whose
pair (L and L - D0) holds a lag of the path's class (where its part is in
step with the reference), the ratio

    h (1,024 - u)^2 / (x1 (L - u + 72))

compares the pair h = x(L) + x(L - D0) with the power of a sidelobe of the
L - u + 72 samples that block 0 holds of the path, x1 being the path's own
lag. The one-symbol sidelobe test of the specification allows 128.
"""

import argparse
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import srs_model  # noqa: E402
import test_model  # noqa: E402
import waveform  # noqa: E402

PATHS = 40
HALF = srs_model.HALF


def one_case(job):
    seed, delay, comb, noise = job
    rng = random.Random(seed)
    body = waveform.qpsk_body(rng, 1500, comb=comb, occupied=1020)
    reference = waveform.reference_from_body(body)
    channel = waveform.random_paths(rng, [delay], [1.0])
    transmission = dict(first=0, count=1, body=body, channel=channel)
    beats, marks = waveform.build_stream(rng, 4, 2, 8, [transmission], noise)
    settings = test_model.settings_for(1, window=8, guard=3, scale=0x80, first_mark=marks[0], comb=comb)
    settings['power_shift'] = 26
    report = srs_model.search(beats, settings, reference)
    profile = report['profile']
    offsets = srs_model.occasion_offsets(srs_model.occasion_symbols(beats, settings), settings)
    noise_pair = (report['noise_sum'], report['noise_cells'])
    position = srs_model.path_position(delay)
    start = position - HALF - offsets['offset1']
    x1 = srs_model.lag_excess(profile, position, noise_pair)
    period = HALF // comb
    image = offsets['image0']
    largest = (0.0, None)
    for lag in range(start, HALF):
        if (lag - start) % period == 0 or (lag - image - start) % period == 0:
            continue
        held = (srs_model.lag_excess(profile, lag, noise_pair)
                + srs_model.lag_excess(profile, lag - image, noise_pair))
        ratio = held * (HALF - start) ** 2 / (x1 * (lag - start + srs_model.SHORT_PREFIX))
        if ratio > largest[0]:
            largest = (ratio, lag)
    return comb, noise, seed, delay, largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    rng = random.Random(45)
    jobs = []
    for comb in srs_model.COMBS:
        for noise in (500, 1000):
            for _ in range(PATHS):
                jobs.append((12000 + len(jobs), rng.randrange(1130, 2090), comb, noise))

    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(one_case, jobs)

    overall = 0.0
    for comb in srs_model.COMBS:
        for noise in (500, 1000):
            family = [r for r in results if r[0] == comb and r[1] == noise]
            ratio, seed, delay, lag = max((r[4][0], r[2], r[3], r[4][1]) for r in family)
            overall = max(overall, ratio)
            print('comb %d, noise %d: largest ratio %.1f (seed %d, delay %d, lag %s)'
                  % (comb, noise, ratio, seed, delay, lag))
    print('largest ratio over %d paths: %.1f' % (len(results), overall))


if __name__ == '__main__':
    main()
