#!/usr/bin/env python3
"""Count how often one clean path beyond lag 1,023 is reported at its delay.

One symbol, every subcarrier at 1,500 LSB rms, the path at delays 1,024 to
2,099 in steps of 37 with three seeds each, noise per component as given.
A miss prints the reported edge and the peak over the mean noise.
"""

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import test_model  # noqa: E402


def one_case(job):
    index, delay, noise = job
    report = test_model.run_clean_path(5000 + index, delay, 1, 1, 1500, noise)
    mean = report['noise_sum'] / report['noise_cells']
    return delay, report['edge'], max(report['profile']) / mean


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--noise', type=int, default=500)
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    jobs = []
    for step, delay in enumerate(range(1024, 2100, 37)):
        for seed in range(3):
            jobs.append((step * 3 + seed + 1, delay, args.noise))

    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(one_case, jobs)

    hits = 0
    for delay, edge, peak in results:
        if edge == delay:
            hits += 1
        else:
            print('delay %d: reported %d, peak %.0f times the mean noise' % (delay, edge, peak))
    print('noise %d: %d of %d cases report the delay' % (args.noise, hits, len(results)))


if __name__ == '__main__':
    main()
