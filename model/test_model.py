#!/usr/bin/env python3
# Reference model tests

import cmath
import math
import multiprocessing
import os
import random
import sys
import tempfile
import time
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import srs_model
import waveform

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, 'tests', 'cases')


# Stage formulas written out literally

def literal_asr(x, n):
    return x // 2 ** n


def literal_rnd(x, n):
    return literal_asr(x + 2 ** (n - 1), n)


def literal_sat16(x):
    return max(-32768, min(32767, x))


def literal_twiddle(k):
    return (math.floor(32767 * math.cos(2 * math.pi * k / 2048) + 0.5),
            math.floor(32767 * math.sin(2 * math.pi * k / 2048) + 0.5))


def literal_shift(x):
    return 1 if any(not -16384 <= v <= 16383 for point in x for v in point) else 0


def literal_forward_stage(x, s):
    sh = literal_shift(x)
    h = 1024 >> s
    y = list(x)
    for i in range(2048):
        if i & h:
            continue
        (a_i, a_q), (b_i, b_q) = x[i], x[i + h]
        c, sn = literal_twiddle((i & (h - 1)) << s)
        y[i] = (literal_sat16(literal_asr(a_i + b_i, sh)), literal_sat16(literal_asr(a_q + b_q, sh)))
        d_i = a_i - b_i
        d_q = a_q - b_q
        y[i + h] = (literal_sat16(literal_rnd(d_i * c + d_q * sn, 15 + sh)),
                    literal_sat16(literal_rnd(d_q * c - d_i * sn, 15 + sh)))
    return y, sh


def literal_inverse_stage(x, s):
    sh = literal_shift(x)
    h = 1 << s
    y = list(x)
    for i in range(2048):
        if i & h:
            continue
        (a_i, a_q), (b_i, b_q) = x[i], x[i + h]
        c, sn = literal_twiddle((i & (h - 1)) << (10 - s))
        u_i = literal_rnd(b_i * c - b_q * sn, 15)
        u_q = literal_rnd(b_i * sn + b_q * c, 15)
        y[i] = (literal_sat16(literal_asr(a_i + u_i, sh)), literal_sat16(literal_asr(a_q + u_q, sh)))
        y[i + h] = (literal_sat16(literal_asr(a_i - u_i, sh)), literal_sat16(literal_asr(a_q - u_q, sh)))
    return y, sh


def literal_multiply(x, r, sh):
    return [(literal_sat16(literal_rnd(x_i * r_i + x_q * r_q, 15 + sh)),
             literal_sat16(literal_rnd(x_q * r_i - x_i * r_q, 15 + sh)))
            for (x_i, x_q), (r_i, r_q) in zip(x, r)]


def random_points(rng, amplitude, count=2048):
    low = max(-32768, -amplitude - 1)
    return [(rng.randint(low, amplitude), rng.randint(low, amplitude)) for _ in range(count)]


def settings_for(symbols, blocks=2, window=8, guard=2, scale=0x80, power_shift=0, tag=0x5A, first_mark=0, comb=1):
    return dict(symbols=symbols, window=window, guard=guard, scale=scale, power_shift=power_shift,
                tag=tag, blocks=blocks, first_mark=first_mark, comb=comb)


def run_occasion(seed, delays, symbols, slot, noise=4000, comb=1, amplitudes=None, scale=0x80, trace=False):
    """Transmit one body over the given paths and search it as one occasion.

    Comb 1 sends a QPSK body on every subcarrier, a comb of 2, 4 or 8 an SRS
    sequence on that comb.
    """
    rng = random.Random(seed)
    if comb == 1:
        body = waveform.qpsk_body(rng, 2000)
    else:
        body = waveform.srs_body(2000, comb, group=seed % 30)
    reference = waveform.reference_from_body(body)
    channel = waveform.random_paths(rng, delays, amplitudes or [1.0] * len(delays))
    transmission = dict(first=0, count=symbols, body=body, channel=channel)
    beats, marks = waveform.build_stream(rng, symbols + 3, slot, 8, [transmission], noise)
    settings = settings_for(symbols, scale=scale, first_mark=marks[0], comb=comb)
    blocks = srs_model.search_blocks(beats, settings, reference)
    settings['power_shift'] = srs_model.fit_power_shift(blocks, settings)
    report = srs_model.search(beats, settings, reference, trace=trace)
    report['settings'] = settings
    return report


class Twiddles(unittest.TestCase):

    def test_every_twiddle_follows_formula(self):
        for k in range(1024):
            self.assertEqual(srs_model.twiddle(k), literal_twiddle(k), 'k = %d' % k)

    def test_known_twiddles(self):
        self.assertEqual(srs_model.twiddle(0), (32767, 0))
        self.assertEqual(srs_model.twiddle(256), (23170, 23170))
        self.assertEqual(srs_model.twiddle(512), (0, 32767))
        self.assertEqual(srs_model.twiddle(768), (-23170, 23170))


class Stages(unittest.TestCase):
    """Each step, bit for bit, against its formulas written out literally."""

    def test_forward_stages_match_formulas(self):
        rng = random.Random(11)
        for amplitude in (12000, 32767):
            x = random_points(rng, amplitude)
            expected = x
            got = x
            for s in range(11):
                expected, expected_sh = literal_forward_stage(expected, s)
                re, im = srs_model.split(got)
                sh = srs_model.forward_stage(re, im, s)
                got = srs_model.join(re, im)
                self.assertEqual(sh, expected_sh, 'stage %d shift' % s)
                self.assertEqual(got, expected, 'stage %d points' % s)

    def test_inverse_stages_match_formulas(self):
        rng = random.Random(12)
        for amplitude in (12000, 32767):
            x = random_points(rng, amplitude)
            expected = x
            got = x
            for s in range(11):
                expected, expected_sh = literal_inverse_stage(expected, s)
                re, im = srs_model.split(got)
                sh = srs_model.inverse_stage(re, im, s)
                got = srs_model.join(re, im)
                self.assertEqual(sh, expected_sh, 'stage %d shift' % s)
                self.assertEqual(got, expected, 'stage %d points' % s)

    def test_multiply_matches_spec(self):
        rng = random.Random(13)
        x = random_points(rng, 32767)
        r = random_points(rng, 32767)
        for sh in (0, 1):
            self.assertEqual(srs_model.multiply(x, r, sh), literal_multiply(x, r, sh))

    def test_block_chains_the_steps(self):
        rng = random.Random(14)
        x = random_points(rng, 6000)
        r = random_points(rng, 30000)
        forward, forward_shifts = srs_model.forward_fft(x)
        sh = literal_shift(forward)
        product = srs_model.multiply(forward, r, sh)
        inverse, inverse_shifts = srs_model.inverse_fft(product)
        lags, exponent = srs_model.block(x, r)
        self.assertEqual(lags, inverse[:1024])
        self.assertEqual(exponent, sum(forward_shifts) + sh + sum(inverse_shifts))


class Transforms(unittest.TestCase):

    def test_forward_matches_float_dft(self):
        rng = random.Random(21)
        for amplitude in (2000, 8000, 11000):
            x = random_points(rng, amplitude)
            points, shifts = srs_model.forward_fft(x)
            scale = 2.0 ** sum(shifts)
            worst = 0.0
            for k in rng.sample(range(2048), 48):
                exact = sum(complex(*x[n]) * cmath.exp(-2j * math.pi * k * n / 2048) for n in range(2048))
                worst = max(worst, abs(complex(*points[srs_model.bitrev11(k)]) - exact / scale))
            print('  forward amplitude %d: exponent %d, worst error %.2f LSB' % (amplitude, sum(shifts), worst))
            self.assertLess(worst, 12.0)

    def test_inverse_of_forward_recovers_input(self):
        rng = random.Random(22)
        for amplitude in (1000, 8000, 11000):
            x = random_points(rng, amplitude)
            forward, forward_shifts = srs_model.forward_fft(x)
            inverse, inverse_shifts = srs_model.inverse_fft(forward)
            # The inverse is unscaled, so the round trip gains 2,048 against the shifts
            gain = 2.0 ** (sum(forward_shifts) + sum(inverse_shifts) - 11)
            errors = [complex(*inverse[n]) * gain - complex(*x[n]) for n in range(2048)]
            rms_error = math.sqrt(sum(abs(e) ** 2 for e in errors) / 2048)
            rms_signal = math.sqrt(sum(i * i + q * q for i, q in x) / 2048)
            print('  round trip amplitude %d: rms error %.2f, largest %.1f'
                  % (amplitude, rms_error, max(abs(e) for e in errors)))
            self.assertLess(rms_error, 0.002 * rms_signal)
            self.assertLess(max(abs(e) for e in errors), 0.01 * amplitude)

    def test_small_dc_grows_until_shifted(self):
        points, shifts = srs_model.forward_fft([(1000, 0)] * 2048)
        self.assertEqual(shifts, [0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1])
        self.assertEqual(points[0], (32000, 0))
        self.assertTrue(all(p == (0, 0) for p in points[1:]))

    def test_full_scale_dc_shifts_every_stage(self):
        points, shifts = srs_model.forward_fft([(32767, -32768)] * 2048)
        self.assertEqual(shifts, [1] * 11)
        self.assertEqual(points[0], (32767, -32768))
        self.assertTrue(all(p == (0, 0) for p in points[1:]))

    def test_full_scale_noise_shifts_first_stage(self):
        rng = random.Random(23)
        _, shifts = srs_model.forward_fft(random_points(rng, 32767))
        self.assertEqual(shifts[0], 1)
        _, shifts = srs_model.forward_fft(random_points(rng, 16383))
        self.assertEqual(shifts[0], 0)

    def test_forward_difference_saturates(self):
        # Inputs inside the unshifted range still overflow after the 45 degree twiddle
        x = [(0, 0)] * 2048
        x[256] = (16383, 16383)
        x[256 + 1024] = (-16384, -16384)
        re, im = srs_model.split(x)
        sh = srs_model.forward_stage(re, im, 0)
        self.assertEqual(sh, 0)
        self.assertEqual((re[256], im[256]), (-1, -1))
        self.assertEqual((re[1280], im[1280]), (32767, 0))

    def test_inverse_rotation_is_not_clamped(self):
        x = [(0, 0)] * 2048
        x[1280] = (32767, -32767)
        re, im = srs_model.split(x)
        sh = srs_model.inverse_stage(re, im, 10)
        self.assertEqual(sh, 1)
        self.assertEqual((re[256], im[256]), (23169, 0))
        self.assertEqual((re[1280], im[1280]), (-23170, 0))

    def test_multiply_saturates(self):
        product = srs_model.multiply([(-32768, -32768)] * 2048, [(-32768, -32768)] * 2048, 1)
        self.assertEqual(product[0], (32767, 0))


class Power(unittest.TestCase):

    def test_shift_left(self):
        self.assertEqual(srs_model.power((3, 4), 5, 4), 25 << 6)

    def test_shift_right_rounds_down(self):
        self.assertEqual(srs_model.power((300, -400), 2, 10), 3906)
        self.assertEqual(srs_model.power((3, 4), 2, 10), 0)

    def test_no_shift(self):
        self.assertEqual(srs_model.power((-7, 1), 3, 6), 50)

    def test_saturates_at_32_bits(self):
        self.assertEqual(srs_model.power((32767, 32767), 20, 0), 2 ** 32 - 1)
        self.assertEqual(srs_model.power((-32768, -32768), 1, 2), 2 ** 31)
        self.assertEqual(srs_model.power((-32768, -32768), 2, 2), 2 ** 32 - 1)


class Accumulator(unittest.TestCase):

    def test_first_symbol_writes_and_later_symbols_add(self):
        profile = [7] * 2048
        srs_model.accumulate(profile, [5] * 1024, 0, True, False)
        self.assertEqual(profile[:1024], [5] * 1024)
        srs_model.accumulate(profile, [2 ** 32 - 3] * 1024, 0, False, False)
        self.assertEqual(profile[0], 2 ** 32 - 1)

    def test_block_one_after_short_prefix(self):
        profile = [0] * 2048
        srs_model.accumulate(profile, list(range(1, 1025)), 1, True, False)
        self.assertEqual(profile[1024], 1)
        self.assertEqual(profile[2047], 1024)

    def test_block_one_after_long_prefix_on_first_symbol(self):
        profile = [9] * 2048
        srs_model.accumulate(profile, list(range(1, 1025)), 1, True, True)
        self.assertEqual(profile[1024:1040], [0] * 16)
        self.assertEqual(profile[1040], 1)
        self.assertEqual(profile[2047], 1008)
        self.assertEqual(profile[:1024], [9] * 1024)

    def test_block_one_after_long_prefix_on_later_symbol(self):
        profile = [9] * 2048
        srs_model.accumulate(profile, list(range(1, 1025)), 1, False, True)
        self.assertEqual(profile[1024:1040], [9] * 16)
        self.assertEqual(profile[1040], 10)
        self.assertEqual(profile[2047], 1017)

    def test_long_prefix_occasion_gives_one_peak(self):
        # Symbols 12 and 13 of a slot, with the next slot's long prefix after 13
        report = run_occasion(31, [1300], 2, 12, trace=True)
        profile = report['profile']
        upper = max(range(1024, 2048), key=profile.__getitem__)
        self.assertEqual(upper, 1228)
        for j in range(2):
            powers = [sum(report['symbol_powers'][a][j][lag] for a in range(4)) for lag in range(2048)]
            self.assertEqual(max(range(1024, 2048), key=powers.__getitem__), 1228, 'symbol %d' % j)
        self.assertLess(profile[1212], profile[1228] / 100)
        self.assertLess(profile[1244], profile[1228] / 100)

    def test_first_symbol_before_long_prefix_zeroes_sixteen_lags(self):
        report = run_occasion(32, [40], 1, 13)
        profile = report['profile']
        self.assertEqual(profile[1024:1040], [0] * 16)
        self.assertTrue(all(value > 0 for value in profile[1040:1056]))
        self.assertTrue(all(value > 0 for value in profile[1008:1024]))


class Cfar(unittest.TestCase):

    def test_edge_at_lag_zero(self):
        profile = [100] * 2048
        profile[0] = 10000
        self.assertEqual(srs_model.cfar(profile, 8, 2, 128), (True, 0, 0, 10000, 800, 8))

    def test_edge_at_last_lag(self):
        profile = [100] * 2048
        profile[2047] = 10000
        self.assertEqual(srs_model.cfar(profile, 8, 2, 128), (True, 2047, 2047, 10000, 800, 8))

    def test_cells_counted_inside_profile(self):
        profile = list(range(1024))
        sums, counts = srs_model.noise_estimates(profile, 8, 2)
        self.assertEqual(counts[0], 8)
        self.assertEqual(counts[5], 3 + 8)
        self.assertEqual(sums[5], 0 + 1 + 2 + sum(range(8, 16)))
        self.assertEqual(counts[11], 16)
        self.assertEqual(counts[1013], 16)
        self.assertEqual(counts[1020], 8 + 1)
        self.assertEqual(counts[1023], 8)
        sums, counts = srs_model.noise_estimates(profile, 16, 0)
        self.assertEqual(counts[500], 32)
        self.assertEqual(sums[500], sum(range(484, 500)) + sum(range(501, 517)))
        sums, counts = srs_model.noise_estimates([1] * 20, 2, 7)
        self.assertEqual([counts[lag] for lag in (0, 9, 10, 15, 19)], [2, 4, 4, 2, 2])

    def test_threshold_is_strict(self):
        profile = [100] * 64
        profile[30] = 800
        self.assertEqual(srs_model.cfar(profile, 8, 2, 128)[0], False)
        profile[30] = 801
        self.assertEqual(srs_model.cfar(profile, 8, 2, 128)[:2], (True, 30))

    def test_peak_is_in_first_run_at_lowest_lag(self):
        profile = [100] * 2048
        profile[400:405] = [5000, 9000, 9000, 2000, 1000]
        profile[600] = 50000
        result = srs_model.cfar(profile, 8, 2, 128)
        self.assertEqual(result, (True, 400, 401, 9000, 800 + 2000 + 1000 + 600, 16))

    def test_nothing_found(self):
        self.assertEqual(srs_model.cfar([100] * 2048, 8, 2, 128), (False, 0, 0, 0, 0, 0))

    def test_all_zero_profile_finds_nothing(self):
        self.assertEqual(srs_model.cfar([0] * 1024, 2, 0, 0), (False, 0, 0, 0, 0, 0))


class Report(unittest.TestCase):

    def test_packing(self):
        beats = srs_model.pack_report(0xA5, True, 0x123, 0x456, 2 ** 34 - 1, 2 ** 40 - 1, 32)
        self.assertEqual(beats, [0x00000456012301A5, 0x00000003FFFFFFFF, 0x000020FFFFFFFFFF])

    def test_not_found_keeps_tag_only(self):
        self.assertEqual(srs_model.pack_report(0x3C, False, 0, 0, 0, 0, 0), [0x3C, 0, 0])

    def test_unpack_round_trip(self):
        fields = dict(tag=0x11, found=1, edge=2047, peak_lag=2040, peak_value=12345678901,
                      noise_sum=987654321012, noise_cells=17)
        beats = srs_model.pack_report(**fields)
        self.assertEqual(srs_model.unpack_report(beats), fields)

    def test_search_reports_a_short_path(self):
        report = run_occasion(41, [40], 1, 3)
        self.assertEqual((report['found'], report['edge'], report['peak_lag']), (1, 40, 40))
        self.assertEqual(report['tag'], 0x5A)
        self.assertEqual(len(report['antenna_profiles']), 4)
        self.assertEqual(report['profile'], [sum(v) for v in zip(*report['antenna_profiles'])])


class Stream(unittest.TestCase):

    def stream(self, lengths, lead=4):
        beats = [(0, 0)] * lead
        for length, long in lengths:
            beats.append((3 if long else 1, 0))
            beats += [(0, 0)] * (length - 1)
        return beats

    def test_occasion_starts_at_first_mark_after_arm(self):
        beats = self.stream([(1096, False), (1112, True), (1096, False), (1096, False), (1096, False)])
        marks = srs_model.occasion_symbols(beats, settings_for(1, first_mark=5))
        self.assertEqual(marks, [(1100, True), (2212, False), (3308, False), (4404, False)])

    def test_missing_trigger_mark_is_refused(self):
        beats = self.stream([(1096, False)] * 3)
        with self.assertRaises(ValueError):
            srs_model.occasion_symbols(beats, settings_for(1))

    def test_one_block_needs_one_symbol_less(self):
        beats = self.stream([(1096, False)] * 3)
        self.assertEqual(len(srs_model.occasion_symbols(beats, settings_for(1, blocks=1))), 3)

    def test_mark_off_a_ring_word_is_refused(self):
        beats = self.stream([(1098, False), (1096, False), (1096, False), (1096, False)])
        with self.assertRaises(ValueError):
            srs_model.occasion_symbols(beats, settings_for(1))

    def test_bad_setting_is_refused(self):
        with self.assertRaises(ValueError):
            srs_model.check_settings(settings_for(5))
        with self.assertRaises(ValueError):
            srs_model.check_settings(settings_for(1, window=3))


class GeneratedCases(unittest.TestCase):

    def test_cases_match_model(self):
        names = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
        names = [name for name in names if os.path.isdir(os.path.join(CASES, name))]
        self.assertTrue(names, 'no generated cases in ' + CASES)
        for name in names:
            started = time.time()
            beats, references, occasions, reports, profiles = gen_cases.load_case(os.path.join(CASES, name))
            for number, settings in enumerate(occasions):
                report = srs_model.search(beats, settings, references[settings['reference']])
                self.assertEqual(report['beats'], reports[number], '%s occasion %d' % (name, number))
                self.assertEqual(report['profile'], profiles[number], '%s occasion %d' % (name, number))
            print('  case %s: %d occasion(s) match in %.1f s' % (name, len(occasions), time.time() - started))

    def test_cases_match_generator(self):
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(scratch, 2, [])
            differences = gen_cases.compare_trees(CASES, scratch)
        self.assertEqual(differences, [])


# Noise-only trials for the false alarms beside the gap

GAP = range(1024, 1040)
WINDOW = 8
GUARD = 2
BESIDE = [lag for lag in range(1024 - GUARD - WINDOW, 1040 + GUARD + WINDOW) if lag not in GAP]


def design_false_alarm(scale, cells=16, antennas=4):
    """Per-lag false alarm of exponential antenna powers against independent noise cells."""
    b = scale / (16.0 * cells)
    m = antennas * cells
    return sum(math.comb(m + i - 1, i) * b ** i / (1 + b) ** (m + i) for i in range(antennas))


def false_alarm_trial(arguments):
    seed, scales, power_shift = arguments
    rng = random.Random(seed)
    reference = waveform.reference_from_body(waveform.qpsk_body(random.Random(1), 2000))
    beats, marks = waveform.build_stream(rng, 4, 13, 8, [], 4000)
    settings = settings_for(1, window=WINDOW, guard=GUARD, power_shift=power_shift or 0, first_mark=marks[0])
    blocks = srs_model.search_blocks(beats, settings, reference)
    if power_shift is None:
        return srs_model.fit_power_shift(blocks, settings)
    profiles = srs_model.antenna_profiles(blocks, settings)
    profile = [sum(v) for v in zip(*profiles)]
    gap = srs_model.occasion_offsets(srs_model.occasion_symbols(beats, settings), settings)['gap']
    elsewhere = [lag for lag in range(WINDOW + GUARD, 2048 - WINDOW - GUARD) if lag not in GAP and lag not in BESIDE]
    result = []
    for scale in scales:
        hits = srs_model.crossings(profile, WINDOW, GUARD, scale, gap)
        result.append((sum(hits[lag] for lag in BESIDE), sum(hits[lag] for lag in elsewhere), len(elsewhere)))
    return result


class LeadingEdge(unittest.TestCase):
    """The leading-edge rules on paths that the first crossing does not find.

    Each case gives its seed, so that a miss can be run again alone.
    """

    def check(self, seed, delays, symbols, slot, expected, comb=1, amplitudes=None, noise=4000):
        report = run_occasion(seed, delays, symbols, slot, comb=comb, amplitudes=amplitudes, noise=noise)
        print('  delays %s, %d symbol(s), comb %d, slot %d: first crossing %d, candidate %d, edge %d'
              % (delays, symbols, comb, slot, report['first_crossing'], report['candidate'], report['edge']))
        self.assertEqual(report['edge'], expected, 'seed %d' % seed)
        return report

    # Previous symbol's copy
    def test_copy_with_two_to_four_repeats(self):
        for symbols in (2, 3, 4):
            for delay in (1196, 1500, 1900):
                with self.subTest(symbols=symbols, delay=delay):
                    self.check(51 + delay % 17, [delay], symbols, 2, delay)

    def test_path_in_block_zero_with_repeats_stays(self):
        for symbols in (2, 3, 4):
            with self.subTest(symbols=symbols):
                self.check(51, [300], symbols, 2, 300)

    def test_paths_in_both_blocks(self):
        for symbols in (2, 3, 4):
            with self.subTest(symbols=symbols):
                self.check(52 + symbols, [300, 1500], symbols, 2, 300)

    def test_copy_across_a_long_prefix(self):
        # The occasion's second symbol has the slot's long prefix
        self.check(53, [1500], 2, 13, 1500)

    # Comb replicas
    def test_comb_one_path(self):
        for comb in (2, 4, 8):
            for delay in (44, 300, 700, 1000):
                with self.subTest(comb=comb, delay=delay):
                    self.check(60 + delay % 17, [delay], 1, 2, delay, comb=comb)

    def test_comb_two_paths(self):
        self.check(61, [100, 400], 1, 2, 100, comb=4, amplitudes=[0.7, 1.0])
        self.check(62, [150, 600], 1, 2, 150, comb=2, amplitudes=[0.6, 1.0])
        self.check(64, [500, 650], 1, 2, 500, comb=8, amplitudes=[1.0, 0.7])

    @unittest.expectedFailure
    def test_comb_eight_two_paths_in_other_classes(self):
        """Known miss: the replicas of both paths interleave every 128 lags, and 372 is reported."""
        self.check(100, [500, 650], 1, 2, 500, comb=8, amplitudes=[1.0, 0.7])

    def test_comb_with_repeats(self):
        self.check(63, [300], 2, 2, 300, comb=4)


    # Image of a path beyond the prefix
    def test_image(self):
        for delay in (73, 584, 600, 900, 1024, 1095):
            with self.subTest(delay=delay):
                self.check(70 + delay % 17, [delay], 1, 2, delay, noise=2000)

    def test_image_after_long_prefix(self):
        for delay in (600, 900, 1050):
            with self.subTest(delay=delay):
                self.check(71 + delay % 17, [delay], 1, 13, delay, noise=2000)

    @unittest.expectedFailure
    def test_image_with_a_long_prefix_inside_the_occasion(self):
        """Known miss: the images split between 72 and 88 lags early, and 584 is reported."""
        self.check(73, [600], 2, 13, 600)

    def test_image_with_repeats(self):
        self.check(72, [584], 3, 2, 584)

    # Weaker earlier paths
    def test_weaker_earlier_path_is_found(self):
        self.check(80, [200, 400], 1, 2, 200, amplitudes=[0.5, 1.0])
        self.check(81, [150, 600], 2, 2, 150, amplitudes=[0.5, 1.0])
        self.check(82, [100, 130, 190], 4, 10, 100, amplitudes=[1.0, 0.6, 0.4])
        self.check(83, [250, 700], 1, 2, 250, amplitudes=[0.3, 1.0])

    def test_review_cases(self):
        # Two paths 72 apart, a crossing path between the candidate and its
        # path, a block-0 path with repeats and a path found from its image
        self.check(1113, [40, 112], 1, 1, 40, amplitudes=[0.707, 1.0])
        self.check(1223, [150, 222], 4, 1, 150, amplitudes=[0.707, 1.0])
        self.check(1431, [400, 430], 1, 1, 400, amplitudes=[0.316, 1.0])
        self.check(1461, [400, 460], 4, 1, 400, amplitudes=[0.707, 1.0])
        self.check(14600, [300, 1300], 2, 1, 300, amplitudes=[1.0, 0.5])
        self.check(6222, [1000], 2, 1, 1000)
        self.check(5572, [350], 1, 1, 350)

    def test_repeats_beyond_delay_two_thousand(self):
        # The block-0 copy's own lag is too weak to cross, and the copy rule
        # compares it with block 1 all the same
        self.check(7080, [2080], 2, 1, 2080)

    def test_nothing_found_in_noise_alone(self):
        for seed in range(90, 94):
            report = run_occasion(seed, [300], 1, 2, amplitudes=[0.0])
            self.assertEqual(report['found'], 0, 'seed %d' % seed)


def run_clean_path(seed, delay, symbols, comb, body_rms, noise):
    """One path at one delay, every antenna with its own phase, random-phase
    subcarriers of the comb at body_rms, noise per component at noise, and
    the CFAR at 8 cells a side, guard 3 and scale 0x80."""
    rng = random.Random(seed)
    body = waveform.qpsk_body(rng, body_rms, comb=comb)
    reference = waveform.reference_from_body(body)
    channel = waveform.random_paths(rng, [delay], [1.0])
    transmission = dict(first=0, count=symbols, body=body, channel=channel)
    beats, marks = waveform.build_stream(rng, symbols + 3, 2, 8, [transmission], noise)
    settings = settings_for(symbols, window=8, guard=3, first_mark=marks[0], comb=comb)
    blocks = srs_model.search_blocks(beats, settings, reference)
    settings['power_shift'] = srs_model.fit_power_shift(blocks, settings)
    report = srs_model.search(beats, settings, reference)
    report['settings'] = settings
    report['offsets'] = srs_model.occasion_offsets(srs_model.occasion_symbols(beats, settings), settings)
    return report


class EchoesAndCopies(unittest.TestCase):
    """Single clean paths beyond lag 1,023 whose block-0 echo or copy, or a
    replica of it, crosses first. Each expects the path's delay."""

    def check(self, seed, delay, symbols, comb, body_rms, noise):
        report = run_clean_path(seed, delay, symbols, comb, body_rms, noise)
        print('  delay %d, %d symbol(s), comb %d, body %d, noise %d: candidate %d, edge %d'
              % (delay, symbols, comb, body_rms, noise, report['candidate'], report['edge']))
        self.assertEqual(report['edge'], delay, 'seed %d' % seed)

    def test_prefix_echo_of_one_symbol(self):
        # The path's own prefix before the next symbol's dropped prefix
        # correlates in block 0 at lag d - 1,096 (d - 1,024 below 1,096)
        for delay in (1030, 1050, 1200, 1302, 1426, 1500, 1515, 1537, 2000, 2090):
            with self.subTest(delay=delay):
                self.check(2100 + delay % 97, delay, 1, 1, 1500, 1000)
        for delay in (1050, 1302, 1515, 2090):
            with self.subTest(delay=delay, noise=500):
                self.check(2100 + delay % 97, delay, 1, 1, 1500, 500)

    @unittest.expectedFailure
    def test_prefix_echo_at_a_high_snr(self):
        """Known miss: with noise of 500 a sidelobe of the path crosses as a second run and is reported (211, 1,275, 801)."""
        for delay in (1030, 1426, 1537):
            with self.subTest(delay=delay):
                self.check(2100 + delay % 97, delay, 1, 1, 1500, 500)

    def test_comb_copy_at_or_below_the_image_offset(self):
        # The block-0 copy at u = d - 1,096 is never judged, and a replica
        # one period later is the strongest member of its class
        for comb, symbols, delay in ((2, 3, 1100), (2, 3, 1150), (2, 3, 1200), (2, 2, 1104),
                                     (4, 2, 1100), (4, 4, 1228), (4, 3, 1158), (2, 4, 1197)):
            with self.subTest(comb=comb, symbols=symbols, delay=delay):
                self.check(2200 + delay % 89 + symbols, delay, symbols, comb, 1500, 1500)

    def test_copy_image_beyond_delay_two_thousand(self):
        # The block-0 copy's image crosses first and its own lag does not
        for symbols, delay, noise in ((4, 2025, 3000), (2, 2056, 2100), (3, 2057, 2100),
                                      (4, 2066, 2100), (3, 2087, 2100)):
            with self.subTest(symbols=symbols, delay=delay):
                self.check(2300 + delay % 83 + symbols, delay, symbols, 1, 1500, noise)

    def test_prefix_echo_judged_as_an_image_still_moves(self):
        # The echo at u = d - 1,096 is the image of the chosen member u + 72,
        # a noise lag, so the move must come through the one-symbol echo test
        for seed, delay in ((2104, 1750), (2104, 1875), (2159, 1875)):
            with self.subTest(seed=seed, delay=delay):
                report = run_clean_path(seed, delay, 1, 1, 1500, 1000)
                echo = delay - 1096
                noise = (report['noise_sum'], report['noise_cells'])
                chosen = srs_model.best_member(report['profile'], 0, [echo, echo + 72], 72, 1, noise)
                print('  seed %d, delay %d: candidate %d, chosen member %s, edge %d'
                      % (seed, delay, report['candidate'], chosen, report['edge']))
                self.assertEqual((report['candidate'], chosen), (echo, echo + 72), 'seed %d' % seed)
                self.assertEqual(report['edge'], delay, 'seed %d' % seed)


def run_multipath(seed, delays, losses, symbols, comb, noise):
    """Paths at the given delays and losses in dB, each at the same delay at
    every antenna with its own phase there, random-phase subcarriers of the
    comb on 1,020 subcarriers at 1,500 rms, the CFAR at 8 cells a side,
    guard 3 and scale 0x80, and a power shift of 26."""
    rng = random.Random(seed)
    body = waveform.qpsk_body(rng, 1500, comb=comb, occupied=1020)
    reference = waveform.reference_from_body(body)
    channel = waveform.random_paths(rng, delays, [10 ** (-loss / 20) for loss in losses])
    transmission = dict(first=0, count=symbols, body=body, channel=channel)
    beats, marks = waveform.build_stream(rng, symbols + 3, 2, 8, [transmission], noise)
    settings = settings_for(symbols, window=8, guard=3, scale=0x80, first_mark=marks[0], comb=comb)
    settings['power_shift'] = 26
    report = srs_model.search(beats, settings, reference)
    report['settings'] = settings
    report['offsets'] = srs_model.occasion_offsets(srs_model.occasion_symbols(beats, settings), settings)
    return report


class MultipathCopies(unittest.TestCase):
    """Two paths where the copy rule judges the wrong one unless the moved
    result must be the copy of the kept path, and a second run is judged
    with its copy rule. Each case also checks the candidate and the second
    run's peak, so that a seed that no longer gives the situation fails.

    Two symbols with a block-0 path at 329 (-6 dB) and a later path at 1,681
    are left out. Over seeds 1 to 120 the block-0 path is too weak to be
    judged against its image and is reported at its replica 457, a limit
    that the specification lists.
    """

    def check(self, seeds, delays, losses, symbols, comb, noise, candidate, second, edge, lag):
        for seed in seeds:
            with self.subTest(seed=seed):
                report = run_multipath(seed, delays, losses, symbols, comb, noise)
                print('  seed %d, delays %s, %d symbol(s), comb %d: candidate %d, second %s, edge %d, lag %d'
                      % (seed, delays, symbols, comb, report['candidate'], report['second_candidate'],
                         report['edge'], report['peak_lag']))
                self.assertEqual((report['candidate'], report['second_candidate']), (candidate, second),
                                 'seed %d' % seed)
                self.assertEqual((report['edge'], report['peak_lag']), (edge, lag), 'seed %d' % seed)

    # Second run at the earlier path's block-0 copy, first run at the later copy's image
    def test_second_run_is_moved_to_the_earlier_path(self):
        self.check((3, 8, 12), [1356, 1317], [0, 3], 3, 1, 1200, 188, 221, 1317, 1245)

    def test_second_run_is_moved_five_decibels_down(self):
        self.check((88, 89, 103), [1425, 1398], [0, 5], 3, 1, 1200, 257, 302, 1398, 1326)

    # First run at a replica of a block-0 path that shares its class with a later path
    def test_block_zero_path_stays_beside_a_later_path_in_its_class(self):
        self.check((1, 2, 3), [225, 1705], [5, 0], 1, 8, 1000, 97, 153, 225, 225)

    def test_block_zero_path_at_168_stays(self):
        self.check((1, 2), [168, 1776], [5, 0], 1, 8, 1000, 40, 168, 168, 168)

    def test_block_zero_path_at_158_stays(self):
        self.check((4, 5), [158, 1638], [5, 0], 1, 8, 1000, 30, 158, 158, 158)


class OneSymbolCopyLag(unittest.TestCase):
    """One symbol, a block-0 path at L 4 to 6 dB weaker than a later path
    whose profile lag is L + 1,024 (delays 1,096 apart) or L + 1,024 - 72
    (delays 1,024 apart). Block 1 holds no copy of the block-0 path, so the
    copy rule must leave it where the rules took it. Each case also checks
    the candidate, the second run's peak and the path taken before the copy
    rule, so that a seed that no longer gives the situation fails.
    """

    def check(self, seeds, delays, losses, comb, candidate, second, taken=None):
        path = delays[0]
        for seed in seeds:
            with self.subTest(seed=seed):
                report = run_multipath(seed, delays, losses, 1, comb, 1000)
                noise = (report['noise_sum'], report['noise_cells'])
                lags = tuple(srs_model.resolve(report['profile'], report['settings'], report['offsets'],
                                               peak, noise, copies='off')[1]
                             for peak in (report['candidate'], report['second_candidate']))
                print('  seed %d, delays %s, comb %d: candidate %d, second %s, taken at %s, edge %d, lag %d'
                      % (seed, delays, comb, report['candidate'], report['second_candidate'], lags,
                         report['edge'], report['peak_lag']))
                self.assertEqual((report['candidate'], report['second_candidate']), (candidate, second),
                                 'seed %d' % seed)
                self.assertEqual(lags, taken or (path, path), 'seed %d' % seed)
                self.assertEqual((report['edge'], report['peak_lag']), (path, path), 'seed %d' % seed)

    # Every subcarrier, the first run at the block-0 path's image
    def test_every_subcarrier_delays_1096_apart(self):
        self.check((1, 2, 3), [298, 1394], [5, 0], 1, 226, 298)

    def test_every_subcarrier_delays_1024_apart(self):
        self.check((2, 5, 6), [193, 1217], [5, 0], 1, 121, 193)
        self.check((2, 3, 4), [298, 1322], [5, 0], 1, 226, 298)

    def test_every_subcarrier_kept_from_the_second_run(self):
        # The first run's lag holds the block-0 path's image and the later
        # path's echo, and moves. The second run's peak is taken as the
        # strongest member, so any result could move it, and it must stay.
        self.check((1, 3, 4), [193, 1217], [5, 0], 1, 121, 193, taken=(121, 193))

    # Comb 2, 4 and 8
    def test_comb_two(self):
        self.check((1, 2, 3), [272, 1368], [4, 0], 2, 200, 272)

    def test_comb_four(self):
        self.check((1, 2, 3), [305, 1401], [6, 0], 4, 49, 233)

    def test_comb_eight(self):
        self.check((2, 11, 14), [327, 1423], [6, 0], 8, 71, 199)


class OneSymbolSidelobe(unittest.TestCase):
    """One symbol and one clean path beyond lag 1,023 at noise 500. The start
    of the path's symbol falls in block 0's window, and a correlation
    sidelobe there crosses as a second run. Its copy rule finds block 1
    larger, but the echo test alone keeps it in block 0, about 1,000 samples
    before the path. The move must stand by the sidelobe of the first
    candidate's block-1 path. Each case also checks the candidate, the second
    run's peak, the first path and the lag that the echo test alone keeps, so
    that a seed that no longer gives the situation fails.
    """

    def check(self, report, delay, candidate, second, kept):
        noise = (report['noise_sum'], report['noise_cells'])
        profile, settings, offsets = report['profile'], report['settings'], report['offsets']
        first = srs_model.resolve(profile, settings, offsets, candidate, noise)

        # Resolve the second peak without the first path, so that only the
        # echo test can let its move stand
        alone = srs_model.resolve(profile, settings, offsets, second, noise)
        moved = srs_model.copy_move(profile, settings, offsets, alone[1], noise)
        print('  delay %d: candidate %d, second %s, first path %d at lag %d, echo test alone keeps %d, copy rule %s,'
              ' edge %d, lag %d' % (delay, report['candidate'], report['second_candidate'], first[0], first[1],
                                    alone[1], moved, report['edge'], report['peak_lag']))
        self.assertEqual((report['candidate'], report['second_candidate']), (candidate, second))
        self.assertEqual(first[:2], (delay, delay - 72))
        self.assertEqual(alone[:2], (kept, kept))
        self.assertIsNotNone(moved)
        self.assertEqual((report['edge'], report['peak_lag']), (delay, delay - 72))

    # Every subcarrier at 1,500 rms, power shift fitted
    def test_clean_path_at_1209(self):
        self.check(run_clean_path(5017, 1209, 1, 1, 1500, 500), 1209, 113, 386, 386)

    def test_clean_path_at_1320(self):
        self.check(run_clean_path(5027, 1320, 1, 1, 1500, 500), 1320, 224, 744, 816)

    # 1,020 subcarriers, power shift 26
    def test_one_path_on_1020_subcarriers(self):
        for seed, delay, candidate, second, kept in ((9012, 1490, 394, 572, 572), (9321, 1398, 302, 639, 711),
                                                     (9366, 1492, 396, 677, 749)):
            with self.subTest(seed=seed):
                self.check(run_multipath(seed, [delay], [0], 1, 1, 500), delay, candidate, second, kept)


class GapFalseAlarms(unittest.TestCase):
    """Noise-only one-symbol occasions on symbol 13, window 8, guard 2.

    The gap's 16 lags are no cells, so the lags beside it have fewer cells
    and a false alarm rate that follows from their own count. The trials run
    at the scale of a 1e-6 design rate and at one of 1e-3, whose hits are
    frequent enough to compare. SRS_FALSE_ALARM_TRIALS sets the number of
    trials.
    """

    @classmethod
    def setUpClass(cls):
        trials = int(os.environ.get('SRS_FALSE_ALARM_TRIALS', '200'))
        cls.scales = [min(range(256), key=lambda a: abs(math.log(design_false_alarm(a) / rate))) for rate in (1e-6, 1e-3)]
        power_shift = false_alarm_trial((1000, cls.scales, None))
        started = time.time()
        with multiprocessing.Pool(4) as pool:
            results = pool.map(false_alarm_trial, [(1000 + n, cls.scales, power_shift) for n in range(trials)])
        cls.rates = []
        for index, scale in enumerate(cls.scales):
            beside = sum(r[index][0] for r in results)
            elsewhere = sum(r[index][1] for r in results)
            count = results[0][index][2]
            design = sum(design_false_alarm(scale, cells=cls.cells(lag)) for lag in BESIDE) / len(BESIDE)
            cls.rates.append((beside / (trials * len(BESIDE)), elsewhere / (trials * count), design))
            print('\n  %d trials in %.0f s, scale %d, power shift %d' % (trials, time.time() - started, scale, power_shift))
            print('  beside the gap: %d of %d (%.2g per lag, design %.2g for their cells)'
                  % (beside, trials * len(BESIDE), cls.rates[-1][0], design))
            print('  elsewhere: %d of %d (%.2g per lag, design %.2g)'
                  % (elsewhere, trials * count, cls.rates[-1][1], design_false_alarm(scale)))

    @staticmethod
    def cells(lag):
        left = [cell for cell in range(lag - GUARD - WINDOW, lag - GUARD) if cell not in GAP]
        right = [cell for cell in range(lag + GUARD + 1, lag + GUARD + WINDOW + 1) if cell not in GAP]
        return len(left) + len(right)

    def test_beside_the_gap_within_twice_the_design_rate(self):
        for beside, _, design in self.rates:
            self.assertLessEqual(beside, 2 * design)

    def test_elsewhere_within_twice_the_design_rate(self):
        for (_, elsewhere, _), scale in zip(self.rates, self.scales):
            self.assertLessEqual(elsewhere, 2 * design_false_alarm(scale))


def main():
    result = unittest.main(verbosity=2, exit=False).result
    # Count a test once, however many of its subtests fail
    failed = len({getattr(test, 'test_case', test).id() for test, _ in result.failures + result.errors})
    failed += len(result.unexpectedSuccesses)
    skipped = len(result.skipped)
    passed = result.testsRun - failed - skipped - len(result.expectedFailures)
    print('model: %d passed, %d failed, %d skipped' % (passed, failed, skipped))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
