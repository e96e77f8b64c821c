#!/usr/bin/env python3
"""Count how often two paths, one hidden behind the other's copy or classes,
are reported at the earlier delay.

Every occasion uses prefixes of 72 samples, 8 cells a side, guard 3, scale
0x80 and a power shift of 26, random-phase subcarriers of the comb on 1,020
subcarriers with the stronger path's body at 1,500 LSB rms, each path at the
same delay at the four antennas with its own random phase there.

second-run  two to four symbols, every subcarrier, noise 1,200: a later path
            at 1,346 to 1,546 and an earlier one 25 to 45 samples before it,
            3 to 6 dB weaker, whose block-0 copy crosses as a second run.
class       comb 2, 4 or 8 with one or two symbols, noise 1,000: a block-0
            path at 150 to 350, 4 to 6 dB weaker, and a later path whose
            block-1 lag lies in its replica class, not at its copy (L + C).
copy-lag    as class, with the later path's block-1 lag at L + C, 1,096
            samples after the block-0 path.

Each family prints how many cases report the earlier delay, how many a
later path and how many another lag, and the cases that miss.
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

CASES = 40


def decibels(loss):
    return 10 ** (-loss / 20)


def one_case(job):
    family, seed, delays, amplitudes, symbols, comb, noise = job
    rng = random.Random(seed)
    body = waveform.qpsk_body(rng, 1500, comb=comb, occupied=1020)
    reference = waveform.reference_from_body(body)
    channel = waveform.random_paths(rng, delays, amplitudes)
    transmission = dict(first=0, count=symbols, body=body, channel=channel)
    beats, marks = waveform.build_stream(rng, symbols + 3, 2, 8, [transmission], noise)
    settings = test_model.settings_for(symbols, window=8, guard=3, scale=0x80, first_mark=marks[0], comb=comb)
    settings['power_shift'] = 26
    report = srs_model.search(beats, settings, reference)
    return family, seed, delays, symbols, comb, report['edge']


def jobs():
    rng = random.Random(38)
    result = []
    for index in range(CASES):
        symbols = rng.choice((2, 3, 4))
        later = rng.randint(1346, 1546)
        earlier = later - rng.randint(25, 45)
        loss = rng.uniform(3, 6)
        result.append(('second-run', 1000 + index, [later, earlier], [1.0, decibels(loss)], symbols, 1, 1200))
    for family, base in (('class', 2000), ('copy-lag', 3000)):
        for index in range(CASES):
            comb = (2, 4, 8)[index % 3]
            period = 1024 // comb
            symbols = rng.choice((1, 2))
            earlier = rng.randint(150, 350)
            if family == 'class':
                steps = [m for m in range(1, 16) if 1100 <= earlier + 72 + m * period <= 2000
                         and m * period != 1024]
                later = earlier + 72 + period * rng.choice(steps)
            else:
                later = earlier + 1096
            loss = rng.uniform(4, 6)
            result.append((family, base + index, [earlier, later], [decibels(loss), 1.0], symbols, comb, 1000))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(one_case, jobs())

    for family in ('second-run', 'class', 'copy-lag'):
        earlier = later = other = 0
        for name, seed, delays, symbols, comb, edge in results:
            if name != family:
                continue
            if edge == min(delays):
                earlier += 1
                continue
            if edge == max(delays):
                later += 1
            else:
                other += 1
            print('%s seed %d: delays %s, %d symbol(s), comb %d: reported %d'
                  % (family, seed, delays, symbols, comb, edge))
        print('%s: %d of %d report the earlier path, %d the later path, %d another lag'
              % (family, earlier, earlier + later + other, later, other))


if __name__ == '__main__':
    main()
