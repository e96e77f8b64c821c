#!/usr/bin/env python3
"""Write leading-edge resolver vectors from the model.

Each case holds the settings and offset flags of one occasion, the CFAR's
candidate, second candidate and noise, the expected (delay, lag, value) of
leading_edge() with the number of profile reads it takes, and the summed
profile. Cases come from whole model searches and from random profiles, some
of them shaped so that an image lies near the expected ratio. With --cases,
each whole search with two blocks is also written as a case folder, with
other CFAR settings and combs of its profile as further occasions, and the
same settings for the profiles of tests/cases, for the testbench package's
copy of the rules. Hand-shaped one-symbol profiles put the sidelobe test of
the second run at its bounds and after moves into block 0, and two searches
of one of them end the list, in order, for a first round that might read the
path of the search before.
"""

import argparse
import glob
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import gen_cases  # noqa: E402
import srs_model  # noqa: E402
import test_model  # noqa: E402
import waveform  # noqa: E402

HALF = srs_model.HALF
VALUE_MASK = (1 << 34) - 1


def second_round(profile, settings, offsets, candidate, second, noise):
    """Return whether leading_edge() resolves the second candidate too."""
    delay = srs_model.resolve(profile, settings, offsets, candidate, noise)[0]
    return (second is not None and srs_model.path_position(delay) > second
            and not srs_model.explained(second, delay, settings, offsets))


def copy_applies(profile, settings, offsets, candidate, noise):
    """Return whether the copy rule reads block 1 for a candidate: two blocks
    and a result below lag 1,024 before the rule."""
    lag = srs_model.resolve(profile, settings, offsets, candidate, noise, copies='off')[1]
    return settings['blocks'] == 2 and lag < HALF


def round_reads(profile, settings, offsets, candidate, noise):
    """Return the profile reads of one round: the candidate's members, the
    copy rule's classes where it applies, and the members of the lag that
    the rule moves to."""
    if not copy_applies(profile, settings, offsets, candidate, noise):
        return 1
    lag = srs_model.resolve(profile, settings, offsets, candidate, noise, copies='off')[1]
    if srs_model.copy_move(profile, settings, offsets, lag, noise) is not None:
        return 3
    return 2


def found_path_of(profile, settings, offsets, candidate, noise):
    """Return the first candidate's path where it lies in block 1, as
    leading_edge() hands it to the second peak, else None."""
    path = srs_model.resolve(profile, settings, offsets, candidate, noise)
    if srs_model.path_position(path[0]) >= HALF + offsets['offset1']:
        return path
    return None


def echo_test(profile, settings, offsets, candidate, noise, found_path=None):
    """Return 'kept' where the one-symbol tests keep a block-0 path that the
    copy rule's sums and copy test would move, 'moved' where the echo test
    lets the move stand, 'sidelobe' where only the sidelobe test of a found
    block-1 path does, else None."""
    if settings['symbols'] != 1 or not copy_applies(profile, settings, offsets, candidate, noise):
        return None
    lag = srs_model.resolve(profile, settings, offsets, candidate, noise, copies='off')[1]
    moved = srs_model.copy_move(profile, settings, offsets, lag, noise)
    if moved is None:
        return None
    target, shift = moved
    result = srs_model.resolve(profile, settings, offsets, target, noise, copies='off')

    # Refused by the copy test, where the path was chosen by its image
    base, delta = place_of(candidate, offsets)
    members = [member - base for member in class_lags(settings, offsets, candidate)]
    located = srs_model.best_member(profile, base, members, delta, 1, noise) is not None
    if located and result[1] - shift not in (lag, lag - offsets['image1']):
        return None
    if srs_model.echo_fits(profile, offsets, lag, result[1], shift, noise):
        return 'moved'
    if found_path is not None and srs_model.later_fits(profile, offsets, lag, found_path, noise):
        return 'sidelobe'
    return 'kept'


def expected_result(profile, settings, offsets, candidate, second, noise):
    """Return leading_edge()'s result and the number of profile reads.

    Where the first candidate's copy rule applies and a second run exists,
    the second peak's members are judged in the first copy rule's read, so
    a second round then takes one read less.
    """
    result = srs_model.leading_edge(profile, settings, offsets, candidate, second, noise)
    reads = round_reads(profile, settings, offsets, candidate, noise)
    if second_round(profile, settings, offsets, candidate, second, noise):
        reads += round_reads(profile, settings, offsets, second, noise)
        reads -= copy_applies(profile, settings, offsets, candidate, noise)
    return result, reads


def flags_of(offsets):
    return (int(offsets['image0'] == srs_model.LONG_PREFIX),
            int(offsets['image1'] == srs_model.LONG_PREFIX))


def model_occasion(seed, delays, symbols, slot, blocks, comb=1, noise=4000, amplitudes=None):
    """Search one occasion as test_model.run_occasion() does, for either block count."""
    rng = random.Random(seed)
    if comb == 1:
        body = waveform.qpsk_body(rng, 2000)
    else:
        body = waveform.srs_body(2000, comb, group=seed % 30)
    reference = waveform.reference_from_body(body)
    channel = waveform.random_paths(rng, delays, amplitudes or [1.0] * len(delays))
    transmission = dict(first=0, count=symbols, body=body, channel=channel)
    beats, marks = waveform.build_stream(rng, symbols + 3, slot, 8, [transmission], noise)
    settings = test_model.settings_for(symbols, blocks=blocks, first_mark=marks[0], comb=comb)
    blocks_found = srs_model.search_blocks(beats, settings, reference)
    settings['power_shift'] = srs_model.fit_power_shift(blocks_found, settings)
    report = srs_model.search(beats, settings, reference)
    offsets = srs_model.occasion_offsets(srs_model.occasion_symbols(beats, settings), settings)
    report['stream'] = (beats, reference)
    return report, settings, offsets


def clean_path_occasion(seed, delay, symbols, comb, body_rms, noise):
    """Search one clean path as test_model.run_clean_path() does."""
    rng = random.Random(seed)
    body = waveform.qpsk_body(rng, body_rms, comb=comb)
    reference = waveform.reference_from_body(body)
    channel = waveform.random_paths(rng, [delay], [1.0])
    transmission = dict(first=0, count=symbols, body=body, channel=channel)
    beats, marks = waveform.build_stream(rng, symbols + 3, 2, 8, [transmission], noise)
    settings = test_model.settings_for(symbols, window=8, guard=3, first_mark=marks[0], comb=comb)
    blocks = srs_model.search_blocks(beats, settings, reference)
    settings['power_shift'] = srs_model.fit_power_shift(blocks, settings)
    report = srs_model.search(beats, settings, reference)
    offsets = srs_model.occasion_offsets(srs_model.occasion_symbols(beats, settings), settings)
    report['stream'] = (beats, reference)
    return report, settings, offsets


def multipath_occasion(seed, delays, losses, symbols, comb, noise):
    """Search two paths as test_model.run_multipath() does."""
    rng = random.Random(seed)
    body = waveform.qpsk_body(rng, 1500, comb=comb, occupied=1020)
    reference = waveform.reference_from_body(body)
    channel = waveform.random_paths(rng, delays, [10 ** (-loss / 20) for loss in losses])
    transmission = dict(first=0, count=symbols, body=body, channel=channel)
    beats, marks = waveform.build_stream(rng, symbols + 3, 2, 8, [transmission], noise)
    settings = test_model.settings_for(symbols, window=8, guard=3, scale=0x80, first_mark=marks[0], comb=comb)
    settings['power_shift'] = 26
    report = srs_model.search(beats, settings, reference)
    offsets = srs_model.occasion_offsets(srs_model.occasion_symbols(beats, settings), settings)
    report['stream'] = (beats, reference)
    return report, settings, offsets


def case_from_search(seed, delays, symbols, slot, blocks, comb=1, noise=4000):
    report, settings, offsets = model_occasion(seed, delays, symbols, slot, blocks, comb, noise)
    label = 'search d=%s N=%d K=%d slot %d' % (delays, symbols, comb, slot)
    return case_from_report(label, report, settings, offsets)


def case_from_clean_path(seed, delay, symbols, comb, noise):
    report, settings, offsets = clean_path_occasion(seed, delay, symbols, comb, 1500, noise)
    label = 'clean d=%d N=%d K=%d noise %d' % (delay, symbols, comb, noise)
    return case_from_report(label, report, settings, offsets)


def case_from_multipath(seed, delays, losses, symbols, comb, noise):
    report, settings, offsets = multipath_occasion(seed, delays, losses, symbols, comb, noise)
    label = 'multipath d=%s loss %s seed %d N=%d K=%d' % (delays, losses, seed, symbols, comb)
    return case_from_report(label, report, settings, offsets)


def case_from_report(label, report, settings, offsets):
    profile = report['profile']
    noise_pair = (report['noise_sum'], report['noise_cells'])
    second = report['second_candidate']
    if report['found']:
        result, reads = expected_result(profile, settings, offsets, report['candidate'], second, noise_pair)
        # The report packs the same result, so check the two agree
        if (report['edge'], report['peak_lag'], report['peak_value']) != result:
            raise RuntimeError('report and leading_edge() differ for %s' % label)
    else:
        result, reads = (0, 0, 0), 0
    return dict(label=label, found=report['found'], candidate=report['candidate'] if report['found'] else 0,
                second=second, noise=noise_pair, settings=settings, offsets=offsets, profile=profile,
                result=result, reads=reads, stream=report['stream'], report_beats=report['beats'])


def random_offsets(rng, settings):
    """Draw prefix lengths for the occasion's marks and derive the offsets."""
    needed = settings['symbols'] + settings['blocks'] + 1
    style = rng.randrange(4)
    if style == 0:
        longs = [False] * needed
    elif style == 1:
        longs = [True] * needed
    elif style == 2:
        longs = [False] + [True] * (needed - 1)
    else:
        longs = [rng.random() < 0.5 for _ in range(needed)]
    marks = [(4 * k, long) for k, long in enumerate(longs)]
    return srs_model.occasion_offsets(marks, settings)


def place_of(candidate, offsets):
    if candidate < HALF:
        return 0, offsets['image0']
    return HALF + offsets['offset1'], offsets['image1']


def random_case(rng, blocks, index):
    lags = HALF * blocks
    settings = dict(symbols=rng.randint(1, 4), blocks=blocks, comb=rng.choice(srs_model.COMBS),
                    scale=rng.choice((0x80, rng.randint(0, 255))))
    offsets = random_offsets(rng, settings)

    # Draw a noise floor with a few peaks
    floor = rng.choice((0, 50, 3000, 1 << 20, 1 << 30))
    profile = [rng.randint(0, floor) for _ in range(lags)]
    for _ in range(rng.randint(0, 12)):
        at = rng.randrange(lags)
        height = rng.choice((rng.randint(1, 1 << 16), rng.randint(1, 1 << 34) - 1, VALUE_MASK))
        for lag in range(at, min(lags, at + rng.randint(1, 4))):
            profile[lag] = height
    if offsets['gap']:
        low, high = offsets['gap']
        for lag in range(low, min(high + 1, lags)):
            profile[lag] = 0

    # Take a candidate outside the gap, which the CFAR never reports
    while True:
        candidate = rng.randrange(lags)
        if not offsets['gap'] or not offsets['gap'][0] <= candidate <= offsets['gap'][1]:
            break
    cells = rng.choice((0, 1, 2, 4, 16, 32, rng.randint(1, 63)))
    noise_sum = rng.choice((0, rng.randint(0, max(1, floor) * max(1, cells)), rng.randint(0, (1 << 40) - 1)))
    if rng.random() < 0.7:
        shape_images(rng, profile, settings, offsets, candidate, (noise_sum, cells))

    # Make some ties between members
    if rng.random() < 0.3:
        members = class_lags(settings, offsets, candidate)
        if len(members) > 1:
            first, second = rng.sample(members, 2)
            if first < lags and second < lags:
                profile[second] = profile[first]
    profile = [min(VALUE_MASK, max(0, value)) for value in profile]
    second = draw_second(rng, profile, settings, offsets, candidate, (noise_sum, cells))
    if second is not None and rng.random() < 0.5:
        shape_images(rng, profile, settings, offsets, second, (noise_sum, cells))
        profile = [min(VALUE_MASK, max(0, value)) for value in profile]
    result, reads = expected_result(profile, settings, offsets, candidate, second, (noise_sum, cells))
    return dict(label='random %d' % index, found=1, candidate=candidate, second=second, noise=(noise_sum, cells),
                settings=settings, offsets=offsets, profile=profile, result=result, reads=reads)


def fallback_case(rng, blocks, index):
    """Build a case for the rule that takes class A's strongest member as an
    image: a strong member v with no image, its lag D later at a random ratio,
    and v + D near the block's end or past the profile's end."""
    lags = HALF * blocks
    settings = dict(symbols=rng.randint(1, 4), blocks=blocks, comb=rng.choice(srs_model.COMBS),
                    scale=rng.choice((0x80, rng.randint(0, 255))))
    offsets = random_offsets(rng, settings)
    high = blocks == 2 and rng.random() < 0.5
    base, delta = place_of(HALF if high else 0, offsets)
    cells = rng.randint(1, 63)
    floor = rng.choice((100, 3000, 1 << 20))
    noise_sum = max(0, cells * floor + rng.randint(-cells, cells) * floor // 4)
    profile = [rng.randint(0, 2 * floor) for _ in range(lags)]
    if offsets['gap']:
        for lag in range(offsets['gap'][0], offsets['gap'][1] + 1):
            profile[lag] = 0

    # Put the path D after v near the block's end or anywhere
    if base + HALF > lags and rng.random() < 0.5:
        later = rng.randint(lags - base, HALF - 1)
    elif rng.random() < 0.6:
        later = rng.randint(HALF - 40, HALF + delta - 1)
    else:
        later = rng.randint(2 * delta + 1, HALF - 1)
    v = min(later - delta, lags - base - 1)
    strong = rng.randint(1000 * floor, min(VALUE_MASK, 1 << 33))
    profile[base + v] = strong
    profile[base + v - delta] = rng.randint(0, floor)
    if base + v + delta < lags:
        profile[base + v + delta] = int(strong * 2.0 ** rng.uniform(-8, 2))
    profile = [min(VALUE_MASK, max(0, value)) for value in profile]
    candidate = base + v
    second = None
    if rng.random() < 0.5:
        second = draw_second(rng, profile, settings, offsets, candidate, (noise_sum, cells))
    result, reads = expected_result(profile, settings, offsets, candidate, second, (noise_sum, cells))
    return dict(label='fallback %d' % index, found=1, candidate=candidate, second=second,
                noise=(noise_sum, cells), settings=settings, offsets=offsets, profile=profile,
                result=result, reads=reads)


def in_gap(lag, offsets):
    return offsets['gap'] is not None and offsets['gap'][0] <= lag <= offsets['gap'][1]


def draw_second(rng, profile, settings, offsets, candidate, noise):
    """Draw a second candidate: none, one between the candidate and its
    path, one in the class of that path or of its image, or any later lag."""
    lags = len(profile)
    delay = srs_model.resolve(profile, settings, offsets, candidate, noise)[0]
    position = srs_model.path_position(delay)
    style = rng.randrange(8)
    if style == 0:
        return None
    if style <= 3 and min(position, lags) > candidate + 1:
        second = rng.randrange(candidate + 1, min(position, lags))
    elif style <= 5:
        period = HALF // settings['comb']
        delta = offsets['image0'] if delay < HALF + srs_model.SHORT_PREFIX else offsets['image1']
        second = position - rng.choice((0, delta)) - period * rng.randint(0, settings['comb'])
        second += rng.choice((0, 0, 0, -1, 1))
    elif style == 6:
        second = rng.randrange(lags)
    else:
        second = rng.randrange(candidate, lags)
    if not 0 <= second < lags or in_gap(second, offsets):
        return None
    return second


def class_lags(settings, offsets, candidate):
    """Return the profile lags of the members of classes A and B."""
    base, delta = place_of(candidate, offsets)
    period = HALF // settings['comb']
    u = candidate - base
    phases = [u, u + delta] if period == HALF else [u % period, (u % period + delta) % period]
    return [base + v for v in srs_model.class_members(phases, period, HALF)]


def shape_images(rng, profile, settings, offsets, candidate, noise):
    """Set the images of some members near the ratio that a single path gives."""
    base, delta = place_of(candidate, offsets)
    noise_sum, cells = noise
    symbols = settings['symbols']
    lags = len(profile)
    for lag in class_lags(settings, offsets, candidate):
        v = lag - base
        if v <= delta or lag >= lags or rng.random() < 0.3:
            continue
        if profile[lag] < 1000:
            profile[lag] = rng.randint(1000, 1 << 33)
        value = max(0, profile[lag] * cells - noise_sum)
        expected = symbols * (v - delta) ** 2
        own = (symbols - 1) * (HALF + delta - v) ** 2 + (HALF - v) ** 2
        if value == 0 or own == 0 or cells == 0:
            continue
        if rng.random() < 0.7:
            ratio = 2.0 ** rng.uniform(-1.3, 1.3)
        else:
            ratio = 2.0 ** (rng.choice((-1, 1)) * rng.uniform(1.05, 4.0))
        image = int(value * expected / own * ratio)
        profile[lag - delta] = (image + noise_sum) // cells


def outcome(case):
    """Name the rule that gave the case's result."""
    if not case['found']:
        return 'none'
    profile = case['profile']
    settings = case['settings']
    base, delta = place_of(case['candidate'], case['offsets'])
    members = [lag - base for lag in class_lags(settings, case['offsets'], case['candidate'])]
    if srs_model.best_member(profile, base, members, delta, settings['symbols'], case['noise']) is not None:
        return 'closest'
    delay, lag, _ = srs_model.resolve(profile, settings, case['offsets'], case['candidate'], case['noise'])
    if delay != lag and delay != lag + srs_model.SHORT_PREFIX:
        return 'beyond'
    period = HALF // settings['comb']
    phase = (case['candidate'] - base) % period
    own_class = srs_model.class_members([phase], period, HALF)
    strongest = max(own_class, key=lambda m: (srs_model.block_value(profile, base, m), -m))
    if srs_model.image_missing(profile, base, strongest, delta, settings['symbols'], case['noise']):
        return 'after image'
    return 'strongest'


# Hand-shaped one-symbol profiles for the sidelobe test

SIDELOBE_NOISE = (16 * 2000, 16)


def lg(value):
    """Return lg() of the resolver, zero for zero."""
    return srs_model.log_code(value) if value > 0 else 0


def lowest_with_log(code):
    """Return the lowest y whose lg(y) is code, for y of 16 or more."""
    top, fraction = divmod(code, 16)
    return (16 + fraction) << top >> 4


def floor_profile(seed, noise):
    """Return two blocks of values below the mean noise, whose x is zero."""
    rng = random.Random(seed)
    noise_sum, cells = noise
    return [rng.randrange(noise_sum // cells) for _ in range(2 * HALF)]


def put_excess(profile, lag, value, noise):
    """Set a lag to the lowest value whose n S - Z is value or more."""
    noise_sum, cells = noise
    profile[lag] = -(-(value + noise_sum) // cells)


def put_path(profile, base, u, delta, value, noise):
    """Set a one-symbol path at block lag u and its image at the ratio of one path."""
    put_excess(profile, base + u, value, noise)
    put_excess(profile, base + u - delta, value * (u - delta) ** 2 // (HALF - u) ** 2, noise)


def changed_later_fits(margin=srs_model.SIDELOBE_MARGIN, start_from=None, prefix=srs_model.SHORT_PREFIX,
                       zero_excess=False):
    """Return srs_model.later_fits() with one change of the resolver's probe:
    another margin, block lags counted from start_from instead of block 1's
    base, another prefix in e1, or x1 of zero judged as lg 0."""
    def later_fits(profile, offsets, lag, found_path, noise):
        position = srs_model.path_position(found_path[0])
        base = HALF + offsets['offset1']
        if position < base:
            return False
        start = position - (base if start_from is None else start_from)
        held = (srs_model.lag_excess(profile, lag, noise)
                + srs_model.lag_excess(profile, lag - offsets['image0'], noise))
        there = srs_model.lag_excess(profile, position, noise)
        if held == 0:
            return True
        if lag < start or (there == 0 and not zero_excess):
            return False
        return lg(held) + 2 * lg(HALF - start) <= lg(there) + lg(lag - start + prefix) + margin
    return later_fits


SIDELOBE_CHANGES = {
    'margin 96': changed_later_fits(margin=96),
    'margin 111': changed_later_fits(margin=111),
    'margin 113': changed_later_fits(margin=113),
    'margin 128': changed_later_fits(margin=128),
    'u1 from lag 1,024': changed_later_fits(start_from=HALF),
    'u1 from lag 0': changed_later_fits(start_from=0),
    'e1 without the prefix': changed_later_fits(prefix=0),
    'x1 of zero taken': changed_later_fits(zero_excess=True),
}


def with_later_fits(test, run):
    """Call run() with srs_model.later_fits replaced by test."""
    kept = srs_model.later_fits
    srs_model.later_fits = test
    try:
        return run()
    finally:
        srs_model.later_fits = kept


def sidelobe_changes(case, first_path=None):
    """Return the changes of SIDELOBE_CHANGES that alter a case's result.
    With first_path the case's single round also reads that path, as a
    first round would that keeps the previous search's."""
    profile, settings, offsets, noise = case['profile'], case['settings'], case['offsets'], case['noise']

    def run():
        if first_path is None:
            return srs_model.leading_edge(profile, settings, offsets, case['candidate'], case['second'], noise)
        return srs_model.resolve(profile, settings, offsets, case['candidate'], noise, found_path=first_path)

    # Check that the unchanged copy gives the model's own result
    unchanged = run()
    if with_later_fits(changed_later_fits(), run) != unchanged:
        raise RuntimeError('%s: the copy of later_fits() differs from the model' % case['label'])
    return [name for name, test in SIDELOBE_CHANGES.items() if with_later_fits(test, run) != unchanged]


def shaped_case(label, profile, settings, offsets, candidate, second):
    result, reads = expected_result(profile, settings, offsets, candidate, second, SIDELOBE_NOISE)
    return dict(label=label, found=1, candidate=candidate, second=second, noise=SIDELOBE_NOISE,
                settings=settings, offsets=offsets, profile=profile, result=result, reads=reads)


def one_symbol_offsets(next_long, after_long):
    settings = dict(symbols=1, blocks=2, comb=1, scale=0x80)
    offsets = srs_model.occasion_offsets([(0, False), (4, next_long), (8, after_long)], settings)
    return settings, offsets


def sidelobe_case(seed, next_long, start, lag, distance):
    """Build a second run at block-0 lag L whose move only the sidelobe test
    judges, with lg(h) + 2 lg(1,024 - u1) - lg(x1) - lg(e1) at distance.

    The first path lies at block lag u1 of block 1 and a later path at L's
    copy lag L + 1,024, both with their images. L itself holds the mean
    noise and its image lag h. The later path's own lag holds 4 h, too
    little for the echo test to let the move stand.
    """
    settings, offsets = one_symbol_offsets(next_long, False)
    noise = SIDELOBE_NOISE
    base = HALF + offsets['offset1']
    far = offsets['image1']
    profile = floor_profile(seed, noise)
    if offsets['gap']:
        for gap_lag in range(offsets['gap'][0], offsets['gap'][1] + 1):
            profile[gap_lag] = 0

    # Place the first path, then h from the distance
    first = 1 << 30
    put_path(profile, base, start, far, first, noise)
    code = distance + lg(first) + lg(lag - start + srs_model.SHORT_PREFIX) - 2 * lg(HALF - start)
    held = lowest_with_log(code)
    profile[lag] = noise[0] // noise[1]
    put_excess(profile, lag - offsets['image0'], held, noise)
    put_path(profile, base, lag + HALF - base, far, 4 * held, noise)

    label = 'sidelobe u1 %d L %d base %d distance %d' % (start, lag, base, distance)
    return shaped_case(label, profile, settings, offsets, base + start, lag)


def block0_move_case(seed, next_long, after_long, start, lag):
    """Build a second run at block-0 lag L below D1, whose copy rule moves
    to the copy of its image's lag, L + 1,024 - D1, which lies in block 0.

    The first path lies at block lag u1 of block 1 without an image, L holds
    far less, and the lag moved to holds more than L. Only the sidelobe test
    lets the move stand, with u1 counted from block 1's base. Counted from
    the moved round's own base, which is 0 here, u1 lies beyond L and the
    move is refused.
    """
    settings, offsets = one_symbol_offsets(next_long, after_long)
    noise = SIDELOBE_NOISE
    base = HALF + offsets['offset1']
    target = lag + HALF - offsets['image1']
    profile = floor_profile(seed, noise)
    if offsets['gap']:
        for gap_lag in range(offsets['gap'][0], offsets['gap'][1] + 1):
            profile[gap_lag] = 0

    # Place the first path, the second run and the lag moved to
    put_excess(profile, base + start, 1 << 30, noise)
    put_excess(profile, lag, 1 << 18, noise)
    put_excess(profile, target, 1 << 20, noise)
    label = 'sidelobe move to lag %d, u1 %d L %d base %d' % (target, start, lag, base)
    case = shaped_case(label, profile, settings, offsets, base + start, lag)

    # Check that the move lands in block 0 and that only the sidelobe test lets it stand
    found_path = found_path_of(profile, settings, offsets, base + start, noise)
    kind = echo_test(profile, settings, offsets, lag, noise, found_path)
    if kind != 'sidelobe' or case['result'][1] != target:
        raise RuntimeError('%s: the one-symbol tests give %s and lag %d' % (label, kind, case['result'][1]))
    return case


def past_end_profile(seed):
    """Return a comb-2 profile with a long prefix before block 1 (base
    1,040) whose first path lies past the profile's end.

    Block 1's lag 1,980 (block lag 940) has no image, so its path is taken
    at block lag 1,012, lag 2,052, with x1 of zero. Block 0's lag 1,016
    holds the mean noise, the strongest of its class, and its image lag
    928 holds 50. A later path at lag 1,528 (block lag 488) and its image
    make block 1's classes the larger, while the copy lags of 1,016 and of
    its image (2,040 and 1,968) hold no excess, so the echo test refuses
    the move.
    """
    settings, offsets = one_symbol_offsets(True, False)
    settings['comb'] = 2
    noise = SIDELOBE_NOISE
    profile = floor_profile(seed, noise)
    for gap_lag in range(offsets['gap'][0], offsets['gap'][1] + 1):
        profile[gap_lag] = 0
    base = HALF + offsets['offset1']
    put_excess(profile, base + 940, 1 << 28, noise)
    profile[1016] = noise[0] // noise[1]
    put_excess(profile, 1016 - offsets['image0'], 50, noise)
    put_path(profile, base, 488, offsets['image1'], 1 << 24, noise)
    return profile, settings, offsets


def sidelobe_cases():
    """Return the hand-shaped sidelobe cases, each checked to change its
    result under the changes of the resolver's probe that it is meant to
    catch."""
    plans = []

    # Both sides of the margin, with either base
    for next_long in (False, True):
        plans.append((next_long, 300, 500, 112, ['margin 96', 'margin 111', 'e1 without the prefix']))
        plans.append((next_long, 300, 500, 113, ['margin 113', 'margin 128']))

    # L just past u1 with a long prefix, where e1 is mostly the prefix and
    # u1 counted from lag 1,024 lies beyond L
    plans.append((True, 300, 308, 104, ['u1 from lag 1,024', 'e1 without the prefix']))

    cases = []
    for index, (next_long, start, lag, distance, catches) in enumerate(plans):
        cases.append(sidelobe_case(4100 + index, next_long, start, lag, distance))
        check_catches(cases[-1], catches)

    # Moves into block 0, the last with L past 72 but below D1 = 88 after a long prefix
    for seed, next_long, after_long, start, lag, catches in (
            (4300, False, False, 50, 60, ['u1 from lag 0']),
            (4301, True, False, 50, 60, ['u1 from lag 0', 'u1 from lag 1,024']),
            (4302, False, True, 70, 87, ['u1 from lag 0'])):
        cases.append(block0_move_case(seed, next_long, after_long, start, lag))
        check_catches(cases[-1], catches)

    # x1 of zero, from a first path past the profile's end
    profile, settings, offsets = past_end_profile(4200)
    cases.append(shaped_case('sidelobe past the end', profile, settings, offsets, 1980, 1016))
    check_catches(cases[-1], ['x1 of zero taken'])
    return cases


def stale_pair():
    """Return two searches of the past-end profile, the first path alone and
    then the block-0 lag alone, whose one round must not read the path that
    the search before left behind."""
    profile, settings, offsets = past_end_profile(4200)
    first = shaped_case('stale pair, first path', profile, settings, offsets, 1980, None)
    then = shaped_case('stale pair, block-0 lag', profile, settings, offsets, 1016, None)
    check_catches(then, ['x1 of zero taken'], first_path=first['result'])
    return [first, then]


def check_catches(case, catches, first_path=None):
    changes = sidelobe_changes(case, first_path)
    missed = [name for name in catches if name not in changes]
    if missed:
        raise RuntimeError('%s: no change of the result under %s' % (case['label'], ', '.join(missed)))
    print('resolve_vectors: %s gives %s in %d reads, changed by %s' % (
        case['label'], case['result'], case['reads'], ', '.join(changes)), flush=True)


def search_cases(blocks):
    cases = []
    seed = 100
    plans = []
    for delay in (584, 600, 900, 1024, 1050, 1095):
        plans.append(([delay], 1, 2, 1))
    plans.append(([700], 1, 13, 1))
    plans.append(([1050], 1, 13, 1))
    for comb in (2, 4, 8):
        for delay in (40, 300, 600, 1050):
            plans.append(([delay], 1, 2, comb))
        plans.append(([600], 2, 13, comb))
    for symbols in (2, 3, 4):
        for delay in (1196, 1500):
            plans.append(([delay], symbols, 1, 1))
        plans.append(([1196], symbols, 13, 1))
        plans.append(([300], symbols, 13, 1))
        plans.append(([1500], symbols, 3, 4))
    plans.append(([40, 640], 2, 5, 1))
    plans.append(([200, 900], 1, 13, 2))
    for delays, symbols, slot, comb in plans:
        if blocks == 1 and max(delays) >= HALF:
            continue
        seed += 1
        cases.append(case_from_search(seed, delays, symbols, slot, blocks, comb))
        print('resolve_vectors: %s gives %s in %d reads' % (cases[-1]['label'], cases[-1]['result'],
                                                          cases[-1]['reads']), flush=True)

    # Clean paths beyond lag 1,023 whose block-0 echo, copy or copy's image
    # crosses first, with the seeds of the model's own tests and a few more
    if blocks == 2:
        for seed, delay, symbols, comb, noise in clean_path_plans():
            cases.append(case_from_clean_path(seed, delay, symbols, comb, noise))
            print('resolve_vectors: %s gives %s in %d reads' % (cases[-1]['label'], cases[-1]['result'],
                                                              cases[-1]['reads']), flush=True)
    # Two paths, the earlier one behind the later one's block-0 copy, in its
    # replica class or at its copy lag, with the seeds of the model's own
    # tests and a few more
    if blocks == 2:
        for seed, delays, losses, symbols, comb, noise in multipath_plans():
            cases.append(case_from_multipath(seed, delays, losses, symbols, comb, noise))
            print('resolve_vectors: %s gives %s in %d reads' % (cases[-1]['label'], cases[-1]['result'],
                                                              cases[-1]['reads']), flush=True)

    # A weak path under heavy noise leaves no crossing
    seed += 1
    report, settings, offsets = model_occasion(seed, [300], 1, 2, blocks, noise=4000, amplitudes=[0.0])
    cases.append(dict(label='search, no path', found=report['found'], candidate=report['candidate'],
                      second=None, noise=(report['noise_sum'], report['noise_cells']), settings=settings,
                      offsets=offsets, profile=report['profile'], result=(0, 0, 0), reads=0))
    return cases


def clean_path_plans():
    """Return (seed, delay, symbols, comb, noise) of the clean-path searches."""
    plans = []

    # One symbol with every subcarrier, the prefix echo leading
    for delay, noise in ((1030, 500), (1050, 500), (1302, 500), (1426, 500), (1515, 500),
                         (1537, 500), (1200, 1000), (1500, 1000), (2000, 1000), (2090, 500)):
        plans.append((2100 + delay % 97, delay, 1, 1, noise))
    for delay, noise in ((1090, 700), (1650, 800), (1880, 600), (2060, 900)):
        plans.append((2400 + delay % 97, delay, 1, 1, noise))

    # One symbol with every subcarrier at noise 500, a block-0 sidelobe of the
    # path crossing as a second run that the sidelobe test lets the copy rule
    # move. Seeds 5017 and 5027 are model/edge_sweep.py's, the others were
    # found by sweeping seeds at delays 1,200 to 2,000. Seed 6092 moves to a
    # block-1 sidelobe at delay 1,356, not to the path.
    for seed, delay in ((5017, 1209), (5027, 1320), (5123, 1361), (6221, 1367), (6375, 1458),
                        (6394, 1360), (6092, 1400)):
        plans.append((seed, delay, 1, 1, 500))

    # Combs of 2 and 4, a replica of the block-0 copy leading
    for comb, symbols, delay in ((2, 3, 1100), (2, 3, 1150), (2, 3, 1200), (2, 2, 1104),
                                 (4, 2, 1100), (4, 4, 1228), (4, 3, 1158), (2, 4, 1197)):
        plans.append((2200 + delay % 89 + symbols, delay, symbols, comb, 1500))
    for comb, symbols, delay in ((2, 2, 1250), (4, 3, 1240), (4, 4, 1130), (2, 4, 1170)):
        plans.append((2500 + delay % 89 + symbols, delay, symbols, comb, 1500))

    # Repeats beyond delay 2,000, the block-0 copy's image leading
    for symbols, delay, noise in ((4, 2025, 3000), (2, 2056, 2100), (3, 2057, 2100),
                                  (4, 2066, 2100), (3, 2087, 2100)):
        plans.append((2300 + delay % 83 + symbols, delay, symbols, 1, noise))
    for symbols, delay, noise in ((2, 2090, 2500), (3, 2035, 3000), (4, 2080, 2400), (2, 2030, 2700)):
        plans.append((2600 + delay % 83 + symbols, delay, symbols, 1, noise))
    return plans


def multipath_plans():
    """Return (seed, delays, losses in dB, symbols, comb, noise) of the two-path searches."""
    plans = []

    # The earlier path's block-0 copy crosses as a second run
    for seed in (3, 8, 12, 28):
        plans.append((seed, [1356, 1317], [0, 3], 3, 1, 1200))
    for seed in (88, 89, 103):
        plans.append((seed, [1425, 1398], [0, 5], 3, 1, 1200))

    # A block-0 path in the replica class of a later path's block-1 lag
    for seed in (1, 2, 3, 11):
        plans.append((seed, [225, 1705], [5, 0], 1, 8, 1000))
    for seed in (1, 2, 14):
        plans.append((seed, [168, 1776], [5, 0], 1, 8, 1000))
    for seed in (1, 2, 4, 5):
        plans.append((seed, [158, 1638], [5, 0], 1, 8, 1000))
    for seed in (1, 2):
        plans.append((seed, [329, 1681], [6, 0], 2, 8, 1000))

    # One symbol, a block-0 path 4 to 6 dB weaker and a later path at its
    # copy lag (1,096 on) or its image's (1,024 on), which the echo test keeps
    for seed, delays, losses, comb in (
            (1, [298, 1394], [5, 0], 1), (2, [193, 1217], [5, 0], 1), (1, [193, 1217], [5, 0], 1),
            (2, [298, 1322], [5, 0], 1), (4000, [309, 1405], [4.5, 0], 1), (4028, [234, 1258], [4.6, 0], 1),
            (1, [272, 1368], [4, 0], 2), (1, [272, 1296], [4, 0], 2), (4021, [200, 1224], [5.1, 0], 2),
            (1, [305, 1401], [6, 0], 4), (4010, [337, 1433], [4.4, 0], 4), (4014, [185, 1209], [5.2, 0], 4),
            (2, [327, 1423], [6, 0], 8), (4003, [285, 1381], [4.1, 0], 8), (4007, [270, 1294], [5.7, 0], 8)):
        plans.append((seed, delays, losses, 1, comb, 1000))

    # The same with the block-0 path 10 to 18 dB down, moved as the echo
    for seed, delays, losses, comb in ((1, [298, 1394], [18, 0], 1), (1, [193, 1217], [10, 0], 1),
                                       (1, [272, 1368], [12, 0], 2)):
        plans.append((seed, delays, losses, 1, comb, 1000))

    # One path over 1,020 subcarriers at noise 500 and its block-0 sidelobe
    # as a second run, as above
    for seed, delay in ((9012, 1490), (9321, 1398), (9366, 1492)):
        plans.append((seed, [delay], [0], 1, 1, 500))
    return plans


def empty_cases(rng, blocks, count):
    cases = []
    for index in range(count):
        settings = dict(symbols=rng.randint(1, 4), blocks=blocks, comb=rng.choice(srs_model.COMBS),
                    scale=rng.choice((0x80, rng.randint(0, 255))))
        profile = [rng.randint(0, VALUE_MASK) for _ in range(HALF * blocks)]
        cases.append(dict(label='no crossing %d' % index, found=0, candidate=rng.randrange(HALF * blocks),
                          second=rng.choice((None, rng.randrange(HALF * blocks))),
                          noise=(rng.randint(0, (1 << 40) - 1), rng.randint(0, 63)), settings=settings,
                          offsets=random_offsets(rng, settings), profile=profile, result=(0, 0, 0),
                          reads=0))
    return cases


def cfar_variants(rng, settings, count):
    """Return copies of an occasion's settings with other CFAR settings and combs."""
    variants = []
    for _ in range(count):
        variant = dict(settings)
        variant.update(window=rng.choice((2, 4, 8, 16)), guard=rng.randint(0, 7), scale=rng.randint(16, 255),
                       tag=rng.randint(0, 255), comb=rng.choice(srs_model.COMBS))
        variants.append(variant)
    return variants


def write_folder(folder, beats, occasions):
    """Write a case folder of (settings, report beats, profile) occasions."""
    os.makedirs(folder, exist_ok=True)
    header = '// written by tests/unit/spine/resolve_vectors.py\n'
    with open(os.path.join(folder, 'samples.hex'), 'w') as out:
        out.write(header)
        out.writelines('%x %032x\n' % beat for beat in beats)
    with open(os.path.join(folder, 'settings.txt'), 'w') as out:
        out.write('# written by tests/unit/spine/resolve_vectors.py\noccasions %d\n' % len(occasions))
        for settings, _, _ in occasions:
            out.writelines('%s %d\n' % (key, settings[key]) for key in gen_cases.SETTING_KEYS)
    with open(os.path.join(folder, 'expected.hex'), 'w') as out:
        out.write(header)
        for _, report_beats, _ in occasions:
            out.writelines('%016x\n' % beat for beat in report_beats)
    with open(os.path.join(folder, 'profile.hex'), 'w') as out:
        out.write(header)
        for _, _, profile in occasions:
            out.writelines('%09x\n' % value for value in profile)


def variant_occasions(rng, beats, settings, profile, count):
    """Return the model's reports of a profile under other CFAR settings."""
    offsets = srs_model.occasion_offsets(srs_model.occasion_symbols(beats, settings), settings)
    occasions = []
    for variant in cfar_variants(rng, settings, count):
        report = srs_model.report_from_profiles([profile], variant, offsets)
        occasions.append((variant, report['beats'], profile))
    return occasions


def write_rule_cases(folder, cases, seed, count):
    """Write case folders for the package's rules and a list of every folder to check."""
    rng = random.Random(seed * 7919 + 17)
    folders = []
    os.makedirs(folder, exist_ok=True)

    # The generated cases as they are, and their profiles under other settings
    for source in sorted(glob.glob(os.path.join(ROOT, 'tests', 'cases', '*', 'expected.hex'))):
        name = os.path.basename(os.path.dirname(source))
        beats, _, occasions, _, profiles = gen_cases.load_case(os.path.dirname(source))
        folders.append(os.path.join('tests', 'cases', name))
        variants = []
        for settings, profile in zip(occasions, profiles):
            variants += variant_occasions(rng, beats, settings, profile, count)
        write_folder(os.path.join(folder, name + '_settings'), beats, variants)
        folders.append(os.path.join(folder, name + '_settings'))

    # Each whole search, then its profile under other settings
    for case in cases:
        if 'stream' not in case:
            continue
        beats = case['stream'][0]
        settings = dict(case['settings'], reference=0)
        occasions = [(settings, case['report_beats'], case['profile'])]
        occasions += variant_occasions(rng, beats, settings, case['profile'], count)
        name = re.sub('[^A-Za-z0-9]+', '_', case['label']).strip('_')
        if os.path.join(folder, name) in folders:
            raise RuntimeError('two searches named %s' % name)
        write_folder(os.path.join(folder, name), beats, occasions)
        folders.append(os.path.join(folder, name))
    with open(os.path.join(folder, 'list.txt'), 'w') as out:
        out.writelines(path + '\n' for path in folders)
    return len(folders)


def write(path, cases, blocks):
    with open(os.path.splitext(path)[0] + '.labels', 'w') as out:
        for index, case in enumerate(cases):
            out.write('%d %s, %d reads\n' % (index, case['label'], case['reads']))
    with open(path, 'w') as out:
        out.write('%x %x\n' % (len(cases), HALF * blocks))
        for case in cases:
            settings = case['settings']
            next_long, after_long = flags_of(case['offsets'])
            delay, lag, value = case['result']
            second = case['second']
            fields = [case['found'], case['candidate'], int(second is not None), second or 0,
                      case['noise'][0], case['noise'][1],
                      settings['symbols'] - 1, settings['comb'].bit_length() - 1,
                      next_long, after_long, settings['scale'], case['reads'], delay, lag, value]
            out.write(' '.join('%x' % f for f in fields) + '\n')
            for start in range(0, len(case['profile']), 16):
                out.write(' '.join('%x' % v for v in case['profile'][start:start + 16]) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--out', default=os.path.join(ROOT, 'build/spine/unit/resolve_vectors.hex'))
    parser.add_argument('--blocks', type=int, choices=(1, 2), default=2)
    parser.add_argument('--random', type=int, default=600)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--no-search', action='store_true', help='leave out the whole model searches')
    parser.add_argument('--cases', help='folder for case folders of the package rules check')
    parser.add_argument('--settings', type=int, default=6, help='other CFAR settings for each case profile')
    args = parser.parse_args()

    rng = random.Random(args.seed)
    searches = [] if args.no_search else search_cases(args.blocks)
    cases = searches + empty_cases(rng, args.blocks, 4)
    cases += [random_case(rng, args.blocks, index) for index in range(args.random)]
    cases += [fallback_case(rng, args.blocks, index) for index in range(args.random // 4)]
    if args.blocks == 2:
        cases += sidelobe_cases()
    rng.shuffle(cases)

    # Keep the pair in order at the end, since the bench plays every case
    # on one instance after a single reset
    if args.blocks == 2:
        cases += stale_pair()

    # Count the outcomes, so that a thin spread shows
    counts = dict(found=0, copy=0, block1=0, past_end=0, closest=0, strongest=0)
    counts['after image'] = 0
    counts['beyond'] = 0
    counts['moved'] = 0
    counts['second round'] = 0
    counts['second earlier'] = 0
    counts['second moved'] = 0
    counts['move refused'] = 0
    counts['echo kept'] = 0
    counts['echo moved'] = 0
    counts['sidelobe judged'] = 0
    counts['sidelobe moved'] = 0
    reads = [0] * 6
    for case in cases:
        reads[case['reads']] += 1
        if not case['found']:
            continue
        counts['found'] += 1
        counts[outcome(case)] += 1
        counts['copy'] += case['candidate'] < HALF and case['result'][1] >= HALF
        counts['block1'] += case['candidate'] >= HALF
        counts['past_end'] += case['result'][1] >= len(case['profile'])
        profile, settings, offsets, noise = case['profile'], case['settings'], case['offsets'], case['noise']
        first = srs_model.resolve(profile, settings, offsets, case['candidate'], noise)
        if round_reads(profile, settings, offsets, case['candidate'], noise) == 3:
            counts['moved'] += 1
            unmoved = srs_model.resolve(profile, settings, offsets, case['candidate'], noise, copies='off')
            counts['move refused'] += first == unmoved
        rounds = [(case['candidate'], None)]
        if second_round(profile, settings, offsets, case['candidate'], case['second'], noise):
            found_path = found_path_of(profile, settings, offsets, case['candidate'], noise)
            rounds.append((case['second'], found_path))
        for candidate, found_path in rounds:
            kind = echo_test(profile, settings, offsets, candidate, noise, found_path)
            if kind is None:
                continue
            if found_path is not None and kind != 'moved':
                counts['sidelobe judged'] += 1
            if kind == 'sidelobe':
                counts['sidelobe moved'] += 1
            else:
                counts['echo ' + kind] += 1
        if len(rounds) == 2:
            counts['second round'] += 1
            counts['second moved'] += round_reads(profile, settings, offsets, case['second'], noise) == 3
        counts['second earlier'] += case['result'] != first
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write(args.out, cases, args.blocks)
    print('resolve_vectors: %d cases to %s, %s' % (len(cases), args.out,
          ', '.join('%s %d' % item for item in counts.items())))
    print('resolve_vectors: cases with 0 to 5 reads after the CFAR\'s: %s' % ' '.join(str(n) for n in reads))
    if args.cases:
        folders = write_rule_cases(args.cases, searches, args.seed, args.settings)
        print('resolve_vectors: %d case folders for the package rules listed in %s'
              % (folders, os.path.join(args.cases, 'list.txt')), flush=True)


if __name__ == '__main__':
    main()
