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


def settings_for(symbols, blocks=2, window=8, guard=2, scale=0x80, power_shift=0, tag=0x5A, first_mark=0):
    return dict(symbols=symbols, window=window, guard=guard, scale=scale, power_shift=power_shift,
                tag=tag, blocks=blocks, first_mark=first_mark)


def run_occasion(seed, delays, symbols, slot, noise=4000, comb=1, amplitudes=None, scale=0x80, trace=False):
    """Transmit one body over the given paths and search it as one occasion."""
    rng = random.Random(seed)
    body = waveform.qpsk_body(rng, 2000, comb=comb)
    reference = waveform.reference_from_body(body)
    channel = waveform.random_paths(rng, delays, amplitudes or [1.0] * len(delays))
    transmission = dict(first=0, count=symbols, body=body, channel=channel)
    beats, marks = waveform.build_stream(rng, symbols + 3, slot, 8, [transmission], noise)
    settings = settings_for(symbols, scale=scale, first_mark=marks[0])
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


# Noise-only trials for the false alarms beside the zeroed lags

ZEROED = range(1024, 1040)
WINDOW = 8
GUARD = 2
BESIDE = [lag for lag in range(1024 - GUARD - WINDOW, 1040 + GUARD + WINDOW) if lag not in ZEROED]


def design_false_alarm(scale, cells=16, antennas=4):
    """Per-lag false alarm of exponential antenna powers against independent noise cells."""
    b = scale / (16.0 * cells)
    m = antennas * cells
    return sum(math.comb(m + i - 1, i) * b ** i / (1 + b) ** (m + i) for i in range(antennas))


def false_alarm_trial(arguments):
    seed, scale, power_shift = arguments
    rng = random.Random(seed)
    reference = waveform.reference_from_body(waveform.qpsk_body(random.Random(1), 2000))
    beats, marks = waveform.build_stream(rng, 4, 13, 8, [], 4000)
    settings = settings_for(1, window=WINDOW, guard=GUARD, scale=scale, power_shift=power_shift or 0,
                            first_mark=marks[0])
    blocks = srs_model.search_blocks(beats, settings, reference)
    if power_shift is None:
        return srs_model.fit_power_shift(blocks, settings)
    profiles = srs_model.antenna_profiles(blocks, settings)
    hits = srs_model.crossings([sum(v) for v in zip(*profiles)], WINDOW, GUARD, scale)
    beside = sum(hits[lag] for lag in BESIDE)
    elsewhere = [lag for lag in range(WINDOW + GUARD, 2048 - WINDOW - GUARD)
                 if lag not in ZEROED and lag not in BESIDE]
    return beside, sum(hits[lag] for lag in elsewhere), len(elsewhere)


class MethodLimits(unittest.TestCase):
    """Reports of the required method where a path is not what it finds first.

    Where the report is wrong because of the method, the test that asks
    for the right answer is an expected failure and says what is reported.
    """

    @classmethod
    def setUpClass(cls):
        cls.repeated = run_occasion(51, [1196], 4, 1, trace=True)
        cls.comb = run_occasion(52, [300], 1, 2, comb=4)
        cls.beyond = run_occasion(53, [600], 1, 2)

    def test_repeated_symbols_put_previous_copy_at_lag_100(self):
        powers = self.repeated['symbol_powers']
        for j in range(4):
            symbol = [sum(powers[a][j][lag] for a in range(4)) for lag in range(2048)]
            median = sorted(symbol)[1024]
            print('  delay 1196, symbol %d: lag 100 at %.0f, lag 1124 at %.0f times the median'
                  % (j + 1, symbol[100] / median, symbol[1124] / median))
            self.assertGreater(symbol[1124], 100 * median)
            if j == 0:
                self.assertLess(symbol[100], 20 * median)
            else:
                self.assertGreater(symbol[100], 100 * median)

    @unittest.expectedFailure
    def test_repeated_symbols_report_path_at_1124(self):
        """Known miss: the edge is reported at lag 100, the previous symbol's copy."""
        self.assertEqual(self.repeated['edge'], 1124, 'edge reported at lag %d' % self.repeated['edge'])

    def test_comb_four_replica_at_lag_44(self):
        profile = self.comb['profile']
        print('  comb 4, delay 300: lag 44 at %d, lag 300 at %d' % (profile[44], profile[300]))
        hits = srs_model.crossings(profile, 8, 2, 0x80)
        self.assertTrue(hits[44] and hits[300])
        self.assertGreater(profile[44], profile[300] / 2)

    @unittest.expectedFailure
    def test_comb_four_reports_path_at_300(self):
        """Known miss: a comb-4 body repeats every 256 samples and the edge is its replica at lag 44."""
        self.assertEqual(self.comb['edge'], 300, 'edge reported at lag %d' % self.comb['edge'])

    def test_path_beyond_prefix_has_image_72_lags_earlier(self):
        profile = self.beyond['profile']
        print('  delay 600: image at 528 is %d, path at 600 is %d' % (profile[528], profile[600]))
        hits = srs_model.crossings(profile, 8, 2, 0x80)
        self.assertTrue(hits[528] and hits[600])

    @unittest.expectedFailure
    def test_path_beyond_prefix_reports_600(self):
        """Known miss: the image at lag 528 is the reported edge."""
        self.assertEqual(self.beyond['edge'], 600, 'edge reported at lag %d' % self.beyond['edge'])


class ZeroedLagFalseAlarms(unittest.TestCase):
    """Noise-only one-symbol occasions on symbol 13, window 8, guard 2.

    The 16 zeroed lags count as noise cells, so the lags beside them see a
    lower threshold. SRS_FALSE_ALARM_TRIALS sets the number of trials.
    """

    @classmethod
    def setUpClass(cls):
        trials = int(os.environ.get('SRS_FALSE_ALARM_TRIALS', '200'))
        cls.scale = min(range(256), key=lambda a: abs(math.log(design_false_alarm(a) / 1e-6)))
        power_shift = false_alarm_trial((1000, cls.scale, None))
        started = time.time()
        with multiprocessing.Pool(4) as pool:
            results = pool.map(false_alarm_trial, [(1000 + n, cls.scale, power_shift) for n in range(trials)])
        beside = sum(r[0] for r in results)
        elsewhere = sum(r[1] for r in results)
        cls.beside_rate = beside / (trials * len(BESIDE))
        cls.elsewhere_rate = elsewhere / (trials * results[0][2])
        print('\n  %d trials in %.0f s, scale %d (design %.2g per lag), power shift %d'
              % (trials, time.time() - started, cls.scale, design_false_alarm(cls.scale), power_shift))
        print('  beside the zeroed lags: %d of %d (%.2g per lag)' % (beside, trials * len(BESIDE), cls.beside_rate))
        print('  elsewhere: %d of %d (%.2g per lag)' % (elsewhere, trials * results[0][2], cls.elsewhere_rate))

    def test_lags_beside_zeroes_alarm_more_often(self):
        self.assertGreater(self.beside_rate, 1e-3)
        self.assertGreater(self.beside_rate, 100 * max(self.elsewhere_rate, 1e-6))

    def test_elsewhere_stays_near_design_rate(self):
        self.assertLess(self.elsewhere_rate, 2e-5)

    @unittest.expectedFailure
    def test_lags_beside_zeroes_keep_design_rate(self):
        """Known miss: n counts the zeroed lags, so the lags beside them alarm at about 2e-3, not 1e-6."""
        self.assertLess(self.beside_rate, 10 * design_false_alarm(self.scale))


def main():
    result = unittest.main(verbosity=2, exit=False).result
    failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
    skipped = len(result.skipped)
    passed = result.testsRun - failed - skipped - len(result.expectedFailures)
    print('model: %d passed, %d failed, %d skipped' % (passed, failed, skipped))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
