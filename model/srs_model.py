# Kamacite-SRS reference model

import math

POINTS = 2048
HALF = 1024
STAGES = 11
BODY = 1024
SHORT_PREFIX = 72
LONG_PREFIX = 88
LONG_OFFSET = LONG_PREFIX - SHORT_PREFIX
ANTENNAS = 4
REF_WORDS = 512
WINDOWS = (2, 4, 8, 16)
COMBS = (1, 2, 4, 8)
PASS_DISTANCE = 16
ECHO_MARGIN = 32
SIDELOBE_MARGIN = 112
MISSING = 255

MAX16 = 32767
MIN16 = -32768
MAX32U = (1 << 32) - 1
MASK16 = 0xFFFF


# Arithmetic

def sat16(x):
    if x > MAX16:
        return MAX16
    if x < MIN16:
        return MIN16
    return x


def sat32u(x):
    if x > MAX32U:
        return MAX32U
    if x < 0:
        return 0
    return x


def signed16(x):
    x &= MASK16
    return x - 0x10000 if x & 0x8000 else x


def bitrev11(p):
    result = 0
    for _ in range(STAGES):
        result = (result << 1) | (p & 1)
        p >>= 1
    return result


def twiddle(k):
    angle = 2.0 * math.pi * k / POINTS
    return (math.floor(MAX16 * math.cos(angle) + 0.5),
            math.floor(MAX16 * math.sin(angle) + 0.5))


COS = [twiddle(k)[0] for k in range(HALF)]
SIN = [twiddle(k)[1] for k in range(HALF)]


def step_shift(re, im):
    """Block floating point shift of a step from the whole of its input."""
    if max(re) > 16383 or min(re) < -16384 or max(im) > 16383 or min(im) < -16384:
        return 1
    return 0


def split(points):
    return [p[0] for p in points], [p[1] for p in points]


def join(re, im):
    return list(zip(re, im))


# Transform stages, in place on separate I and Q lists
#
# The clamps are written inline, because a call for each value doubles the
# run time of a block.

def forward_stage(re, im, s):
    sh = step_shift(re, im)
    h = HALF >> s
    rs = 15 + sh
    bias = 1 << (rs - 1)
    for base in range(0, POINTS, 2 * h):
        for j in range(h):
            i = base + j
            m = i + h
            c = COS[j << s]
            sn = SIN[j << s]
            a_i = re[i]
            a_q = im[i]
            b_i = re[m]
            b_q = im[m]

            x = (a_i + b_i) >> sh
            re[i] = x if MIN16 <= x <= MAX16 else (MAX16 if x > 0 else MIN16)
            x = (a_q + b_q) >> sh
            im[i] = x if MIN16 <= x <= MAX16 else (MAX16 if x > 0 else MIN16)

            d_i = a_i - b_i
            d_q = a_q - b_q
            x = (d_i * c + d_q * sn + bias) >> rs
            re[m] = x if MIN16 <= x <= MAX16 else (MAX16 if x > 0 else MIN16)
            x = (d_q * c - d_i * sn + bias) >> rs
            im[m] = x if MIN16 <= x <= MAX16 else (MAX16 if x > 0 else MIN16)
    return sh


def inverse_stage(re, im, s):
    sh = step_shift(re, im)
    h = 1 << s
    ks = 10 - s
    bias = 1 << 14
    for base in range(0, POINTS, 2 * h):
        for j in range(h):
            i = base + j
            m = i + h
            c = COS[j << ks]
            sn = SIN[j << ks]
            a_i = re[i]
            a_q = im[i]
            b_i = re[m]
            b_q = im[m]
            # Keep the rotated b unclamped, since it can reach about 46,340 before the sum is shifted
            u_i = (b_i * c - b_q * sn + bias) >> 15
            u_q = (b_i * sn + b_q * c + bias) >> 15

            x = (a_i + u_i) >> sh
            re[i] = x if MIN16 <= x <= MAX16 else (MAX16 if x > 0 else MIN16)
            x = (a_q + u_q) >> sh
            im[i] = x if MIN16 <= x <= MAX16 else (MAX16 if x > 0 else MIN16)
            x = (a_i - u_i) >> sh
            re[m] = x if MIN16 <= x <= MAX16 else (MAX16 if x > 0 else MIN16)
            x = (a_q - u_q) >> sh
            im[m] = x if MIN16 <= x <= MAX16 else (MAX16 if x > 0 else MIN16)
    return sh


def multiply_lists(re, im, ref_re, ref_im, sh):
    rs = 15 + sh
    bias = 1 << (rs - 1)
    for p in range(POINTS):
        x_i = re[p]
        x_q = im[p]
        r_i = ref_re[p]
        r_q = ref_im[p]
        re[p] = sat16((x_i * r_i + x_q * r_q + bias) >> rs)
        im[p] = sat16((x_q * r_i - x_i * r_q + bias) >> rs)


# Public transform API on lists of (I, Q)

def forward_fft(points):
    re, im = split(points)
    shifts = [forward_stage(re, im, s) for s in range(STAGES)]
    return join(re, im), shifts


def multiply(points, ref_points, sh):
    re, im = split(points)
    ref_re, ref_im = split(ref_points)
    multiply_lists(re, im, ref_re, ref_im, sh)
    return join(re, im)


def inverse_fft(points):
    re, im = split(points)
    shifts = [inverse_stage(re, im, s) for s in range(STAGES)]
    return join(re, im), shifts


def block_lists(re, im, ref_re, ref_im):
    """Run one block on I and Q lists and return the kept lags and exponent."""
    re = list(re)
    im = list(im)
    exponent = 0
    for s in range(STAGES):
        exponent += forward_stage(re, im, s)
    sh = step_shift(re, im)
    exponent += sh
    multiply_lists(re, im, ref_re, ref_im, sh)
    for s in range(STAGES):
        exponent += inverse_stage(re, im, s)
    return re[:HALF], im[:HALF], exponent


def block(window_points, ref_points):
    if len(window_points) != POINTS or len(ref_points) != POINTS:
        raise ValueError('a block takes 2,048 window points and 2,048 reference points')
    re, im = split(window_points)
    ref_re, ref_im = split(ref_points)
    lag_re, lag_im, exponent = block_lists(re, im, ref_re, ref_im)
    return join(lag_re, lag_im), exponent


def power(lag, exponent, p_shift):
    q = lag[0] * lag[0] + lag[1] * lag[1]
    scale = 2 * exponent - p_shift
    if scale >= 0:
        return sat32u(q << scale)
    return sat32u(q >> -scale)


# Reference words and report beats

def reference_points(words):
    if len(words) != REF_WORDS:
        raise ValueError('the reference takes 512 words')
    points = []
    for word in words:
        for i in range(4):
            sample = (word >> (32 * i)) & 0xFFFFFFFF
            points.append((signed16(sample >> 16), signed16(sample)))
    return points


def reference_words(points):
    words = []
    for w in range(REF_WORDS):
        word = 0
        for i in range(4):
            p_i, p_q = points[4 * w + i]
            word |= (((p_i & MASK16) << 16) | (p_q & MASK16)) << (32 * i)
        words.append(word)
    return words


def pack_report(tag, found, edge, peak_lag, peak_value, noise_sum, noise_cells):
    beat0 = (tag & 0xFF) | (int(bool(found)) << 8) | ((edge & 0xFFF) << 16) | ((peak_lag & 0xFFF) << 32)
    beat1 = peak_value & ((1 << 34) - 1)
    beat2 = (noise_sum & ((1 << 40) - 1)) | ((noise_cells & 0x3F) << 40)
    return [beat0, beat1, beat2]


def unpack_report(beats):
    beat0, beat1, beat2 = beats
    return {
        'tag': beat0 & 0xFF,
        'found': (beat0 >> 8) & 1,
        'edge': (beat0 >> 16) & 0xFFF,
        'peak_lag': (beat0 >> 32) & 0xFFF,
        'peak_value': beat1 & ((1 << 34) - 1),
        'noise_sum': beat2 & ((1 << 40) - 1),
        'noise_cells': (beat2 >> 40) & 0x3F,
    }


# Cell-averaging CFAR on the summed profile

def gap_cells(low, high, gap):
    """Return how many lags of low to high lie in the gap (first, last)."""
    if gap is None:
        return 0
    first = max(low, gap[0])
    last = min(high, gap[1])
    return max(0, last - first + 1)


def noise_estimates(profile, window, guard, gap=None):
    """Return the noise sum Z and cell count n of every lag.

    Lags of the gap (first, last), which no symbol covers, are no cells.
    """
    lags = len(profile)
    prefix = [0]
    for value in profile:
        prefix.append(prefix[-1] + value)
    sums = []
    counts = []
    for lag in range(lags):
        left_low = max(0, lag - guard - window)
        left_high = lag - guard - 1
        right_low = lag + guard + 1
        right_high = min(lags - 1, lag + guard + window)
        total = 0
        count = 0
        if left_high >= left_low:
            total += prefix[left_high + 1] - prefix[left_low]
            count += left_high - left_low + 1 - gap_cells(left_low, left_high, gap)
        if right_high >= right_low:
            total += prefix[right_high + 1] - prefix[right_low]
            count += right_high - right_low + 1 - gap_cells(right_low, right_high, gap)
        sums.append(total)
        counts.append(count)
    return sums, counts


def crossings(profile, window, guard, scale, gap=None):
    """Return, for every lag, whether it crosses the threshold."""
    sums, counts = noise_estimates(profile, window, guard, gap)
    return [n > 0 and 16 * n * s > scale * z for s, z, n in zip(profile, sums, counts)]


def cfar(profile, window, guard, scale, gap=None):
    """Return (found, edge, peak_lag, peak_value, noise_sum, noise_cells)."""
    sums, counts = noise_estimates(profile, window, guard, gap)
    hits = [n > 0 and 16 * n * s > scale * z for s, z, n in zip(profile, sums, counts)]
    if True not in hits:
        return False, 0, 0, 0, 0, 0
    edge = hits.index(True)
    peak_lag = edge
    lag = edge + 1
    while lag < len(profile) and hits[lag]:
        if profile[lag] > profile[peak_lag]:
            peak_lag = lag
        lag += 1
    return True, edge, peak_lag, profile[peak_lag], sums[edge], counts[edge]


# Leading edge from the candidate peak

def block_value(profile, base, u):
    lag = base + u
    if u < 0 or u >= HALF or lag >= len(profile):
        return 0
    return profile[lag]


def log_code(x):
    """Return 16 log2(x) with the four bits after the leading one as fraction."""
    top = x.bit_length() - 1
    return 16 * top + (((x << 4) >> top) & 15)


def excess(profile, base, u, noise):
    """Return n S - Z of block lag u, its excess over the mean noise times n."""
    noise_sum, cells = noise
    return max(0, block_value(profile, base, u) * cells - noise_sum)


def lag_excess(profile, lag, noise):
    """Return n S - Z of a profile lag, zero outside the profile."""
    noise_sum, cells = noise
    value = profile[lag] if 0 <= lag < len(profile) else 0
    return max(0, value * cells - noise_sum)


def member_sides(profile, base, u, delta, symbols, noise):
    """Return (image, path, noise) sides of lag u judged as a path at delay u.

    image is the excess at u - delta times F(u), path the excess at u times
    E(u), and noise Z F(u).
    """
    expected = symbols * (u - delta) ** 2
    own = (symbols - 1) * (HALF + delta - u) ** 2 + (HALF - u) ** 2
    image_side = excess(profile, base, u - delta, noise) * own
    path_side = excess(profile, base, u, noise) * expected
    return image_side, path_side, noise[0] * own


def member_test(profile, base, u, delta, symbols, noise):
    """Judge lag u of a block as a path at delay u against its image at u - delta.

    Returns None where the image that a path at u would cast is not clear of
    the noise or u itself holds less than twice the mean noise (always for u
    at most delta), else the distance of the image
    from that power in sixteenths of a factor of two, or MISSING when the
    image lag holds no excess.
    """
    if u <= delta:
        return None
    image_side, path_side, noise_side = member_sides(profile, base, u, delta, symbols, noise)
    if path_side <= 4 * noise_side or excess(profile, base, u, noise) <= noise[0]:
        return None
    if image_side == 0:
        return MISSING
    return abs(log_code(image_side) - log_code(path_side))


def image_missing(profile, base, u, delta, symbols, noise):
    """Return whether a path at u would cast an image clear of the noise and
    the lag u - delta holds less than an eighth of it."""
    if u <= delta:
        return False
    image_side, path_side, noise_side = member_sides(profile, base, u, delta, symbols, noise)
    return path_side > 4 * noise_side and 8 * image_side < path_side


def class_members(phases, period, limit):
    return [phase + m * period for phase in phases for m in range(HALF // period) if phase + m * period < limit]


def best_member(profile, base, members, delta, symbols, noise):
    """Return the member closest to its image, within a factor of two."""
    chosen = None
    best = PASS_DISTANCE + 1
    for u in members:
        distance = member_test(profile, base, u, delta, symbols, noise)
        if distance is not None and distance < best:
            best = distance
            chosen = u
    return chosen


def occasion_offsets(marks, settings):
    """Return the image offsets of both blocks, block 1's lag offset and the gap."""
    symbols = settings['symbols']
    blocks = settings['blocks']
    next_long = all(marks[j + 1][1] for j in range(symbols))
    after_long = blocks == 2 and all(marks[j + 2][1] for j in range(symbols))
    return dict(
        image0=LONG_PREFIX if next_long else SHORT_PREFIX,
        image1=LONG_PREFIX if after_long else SHORT_PREFIX,
        offset1=LONG_OFFSET if next_long and blocks == 2 else 0,
        gap=(HALF, HALF + LONG_OFFSET - 1) if next_long and blocks == 2 else None)


def resolve(profile, settings, offsets, candidate, noise, copies='move', found_path=None):
    """Return (delay, lag, value) of the path that explains the candidate lag.

    The candidate's replica class (A), the class one image offset later (B)
    and the class one offset earlier hold every lag that the rules read
    before the copy rule. With copies 'move' the copy rule judges the lag
    that it finds as a new candidate, once, with the rule off, and takes its
    result where it is the copy of the path: a path chosen from the judged
    members moves only to the lag C after its own or after its image's, while
    a path taken from the strongest member can move anywhere in its classes.
    With one symbol the move also needs the kept path to be no more than what
    block 0 can hold of a later path: the result's prefix echo, or a sidelobe
    of the block-1 path found_path (delay, lag, value) that the first
    candidate found.
    """
    symbols = settings['symbols']
    period = HALF // settings['comb']
    if candidate < HALF:
        base = 0
        delta = offsets['image0']
    else:
        base = HALF + offsets['offset1']
        delta = offsets['image1']
    u = candidate - base
    phase = u % period

    # Take the member of class A or B whose image fits best
    if period == HALF:
        phases = [u, u + delta]
    else:
        phases = [phase, (phase + delta) % period]
    members = class_members(phases, period, HALF)
    chosen = best_member(profile, base, members, delta, symbols, noise)
    located = chosen is not None

    # Else take class A's strongest member, or the path delta after it when
    # a path at the member would cast an image clear of the noise that is
    # missing, and the lag delta later has no lag of its own in block 0,
    # cannot be judged, or fits its image within a factor of four
    virtual = False
    if chosen is None:
        own_class = class_members(phases[:1], period, HALF)
        chosen = max(own_class, key=lambda m: (block_value(profile, base, m), -m))
        later = chosen + delta
        if image_missing(profile, base, chosen, delta, symbols, noise):
            if later >= HALF and base == 0:
                chosen = later
                virtual = True
            elif later < HALF:
                distance = member_test(profile, base, later, delta, symbols, noise)
                if distance is None or distance <= 2 * PASS_DISTANCE:
                    chosen = later

    lag = base + chosen
    delay = lag if base == 0 else lag + SHORT_PREFIX
    if virtual:
        delay, lag, value = delay, lag - delta, profile[lag - delta]
    else:
        value = profile[lag] if lag < len(profile) else 0

    # The copy rule: a block-0 path whose classes hold less than the same
    # classes 1,024 or 1,040 lags later is the previous symbols' copy or the
    # prefix echo of a later path. Judge the strongest of those later lags,
    # and move where that path is the copy of this one, and with one symbol
    # where the kept path is no more than what block 0 holds of a later path.
    if base == 0 and settings['blocks'] == 2 and copies != 'off':
        moved = copy_move(profile, settings, offsets, lag, noise)
        if moved is not None:
            target, shift = moved
            result = resolve(profile, settings, offsets, target, noise, copies='off')
            copy = not located or result[1] - shift in (lag, lag - offsets['image1'])
            echo = (symbols > 1 or echo_fits(profile, offsets, lag, result[1], shift, noise)
                    or (found_path is not None and later_fits(profile, offsets, lag, found_path, noise)))
            if copy and echo:
                return result
    return delay, lag, value


def echo_fits(profile, offsets, lag, result, shift, noise):
    """Return whether a one-symbol block-0 path at lag is no more than the
    prefix echo of the path that the copy rule moves it to.

    The result's path lies at block lag u = result - shift of block 1, and
    its echo in block 0 at u + mT with an amplitude of at most mT + 72,
    against the path's 1,024 - u - mT there. The lags of the kept path and
    of its image (held) are compared with the same two lags shift later
    (there): the move stands where held is zero, or where lag is at least
    u and lg(held) + 2 lg(1,024 - lag) <= lg(there) + 2 lg(lag - u + 72) + 32,
    a factor of four in power.
    """
    echo = result - shift
    held = lag_excess(profile, lag, noise) + lag_excess(profile, lag - offsets['image0'], noise)
    there = (lag_excess(profile, lag + shift, noise)
             + lag_excess(profile, lag + shift - offsets['image1'], noise))
    if held == 0:
        return True
    if lag < echo or there == 0:
        return False
    return (log_code(held) + 2 * log_code(HALF - lag)
            <= log_code(there) + 2 * log_code(lag - echo + SHORT_PREFIX) + ECHO_MARGIN)


def later_fits(profile, offsets, lag, found_path, noise):
    """Return whether a one-symbol block-0 path at lag is no more than a
    sidelobe of the part of a block-1 path's symbol that block 0 holds.

    found_path is (delay, lag, value) of a path at block lag u of block 1.
    Block 0's window holds, at its lag L from u on, L - u + 72 samples of
    that path's prefix and symbol, out of step with the reference, so their
    power adds up to about L - u + 72 samples' against (1,024 - u)^2 at the
    path's own lag. The lags of the kept path and of its image (held) stand
    where held is zero, or where lag is at least u and
    lg(held) + 2 lg(1,024 - u) <= lg(x) + lg(lag - u + 72) + 112, with x the
    excess of the path's own lag: a factor of 128 over that power.
    """
    position = path_position(found_path[0])
    base = HALF + offsets['offset1']
    if position < base:
        return False
    start = position - base
    held = lag_excess(profile, lag, noise) + lag_excess(profile, lag - offsets['image0'], noise)
    there = lag_excess(profile, position, noise)
    if held == 0:
        return True
    if lag < start or there == 0:
        return False
    return (log_code(held) + 2 * log_code(HALF - start)
            <= log_code(there) + log_code(lag - start + SHORT_PREFIX) + SIDELOBE_MARGIN)


def copy_lags(lag, period, delta, shift):
    """Return the lags of the classes of a lag and of its image, moved by shift."""
    phase = lag % period
    return ([shift + phase + m * period for m in range(HALF // period)],
            [shift + phase - delta + m * period for m in range(HALF // period)])


def copy_move(profile, settings, offsets, lag, noise):
    """Return (lag to judge, C) where block 1 holds more than block 0, else None.

    The lag's class and its image's class in block 0 (lags of the profile,
    with x zero below lag 0) are compared with the same classes C = 1,024
    and then 1,040 lags later, taken with block 1's image offset. The first
    C whose sum is larger gives its strongest lag, the lowest on a tie.
    """
    period = HALF // settings['comb']
    own, images = copy_lags(lag, period, offsets['image0'], 0)
    here = sum(lag_excess(profile, l, noise) for l in own + images)
    for copy in (HALF, HALF + LONG_OFFSET):
        own, images = copy_lags(lag, period, offsets['image1'], copy)
        lags = sorted(l for l in own + images if 0 <= l < len(profile))
        there = sum(lag_excess(profile, l, noise) for l in lags)
        if there > here:
            return max(lags, key=lambda l: (lag_excess(profile, l, noise), -l)), copy
    return None


def path_position(delay):
    """Return the profile lag at which a reported delay lies."""
    return delay if delay < HALF + SHORT_PREFIX else delay - SHORT_PREFIX


def explained(lag, delay, settings, offsets):
    """Return whether a lag lies in the replica class of the reported path or
    of its image, in the same block."""
    position = path_position(delay)
    if position < HALF + SHORT_PREFIX and delay < HALF + SHORT_PREFIX:
        path_base = 0
        delta = offsets['image0']
    else:
        path_base = HALF + offsets['offset1']
        delta = offsets['image1']
    lag_base = 0 if lag < HALF else HALF + offsets['offset1']
    if lag_base != path_base:
        return False
    period = HALF // settings['comb']
    difference = (lag - lag_base) - (position - path_base)
    return difference % period == 0 or (difference + delta) % period == 0


def second_candidate(profile, hits, edge):
    """Return the peak of the second run of crossing lags, or None."""
    lag = edge
    while lag < len(profile) and hits[lag]:
        lag += 1
    while lag < len(profile) and not hits[lag]:
        lag += 1
    if lag >= len(profile):
        return None
    peak = lag
    while lag < len(profile) and hits[lag]:
        if profile[lag] > profile[peak]:
            peak = lag
        lag += 1
    return peak


# Occasion from the sample stream

def check_settings(settings):
    rules = {
        'symbols': range(1, 5),
        'window': WINDOWS,
        'guard': range(0, 8),
        'scale': range(0, 256),
        'power_shift': range(0, 64),
        'tag': range(0, 256),
        'blocks': (1, 2),
        'comb': COMBS,
    }
    for name, allowed in rules.items():
        if name not in settings:
            raise ValueError('setting %s is missing' % name)
        if settings[name] not in allowed:
            raise ValueError('setting %s = %r is out of range' % (name, settings[name]))


def occasion_symbols(beats, settings):
    """Return the mark index and long-prefix flag of each symbol the occasion reads.

    Symbol 0 is the first marked beat at or after settings['first_mark'] (the
    first mark after arming). The list also holds the mark that starts the
    search of the last symbol, because without it no report is made.
    """
    start = settings.get('first_mark', 0)
    needed = settings['symbols'] + settings['blocks'] + 1
    marks = []
    for index in range(start, len(beats)):
        tuser = beats[index][0]
        if tuser & 1:
            marks.append((index, bool(tuser & 2)))
            if len(marks) == needed:
                break
    if len(marks) < needed:
        raise ValueError('the stream holds %d of the %d marks the occasion needs' % (len(marks), needed))
    first = marks[0][0]
    for index, _ in marks:
        if (index - first) % 4:
            raise ValueError('mark at beat %d does not start a ring word' % index)
    return marks


def antenna_samples(beats, antenna, begin, count):
    shift = 32 * antenna
    re = []
    im = []
    for index in range(begin, begin + count):
        sample = beats[index][1] >> shift
        re.append(signed16(sample >> 16))
        im.append(signed16(sample))
    return re, im


def search_blocks(beats, settings, reference):
    """Run every block of the occasion and return them per antenna and symbol.

    Each entry is (lag I list, lag Q list, exponent, long) and does not
    depend on the power shift, so a caller can try several shifts cheaply.
    """
    check_settings(settings)
    marks = occasion_symbols(beats, settings)
    body_starts = [index + (LONG_PREFIX if long else SHORT_PREFIX) for index, long in marks]
    last_body = body_starts[settings['symbols'] + settings['blocks'] - 1]
    if last_body + BODY > len(beats):
        raise ValueError('the stream ends inside the body at beat %d' % last_body)
    ref_re, ref_im = split(reference_points(reference))

    result = []
    for antenna in range(ANTENNAS):
        symbols = []
        for j in range(settings['symbols']):
            blocks = []
            for b in range(settings['blocks']):
                seg0_re, seg0_im = antenna_samples(beats, antenna, body_starts[j + b], BODY)
                seg1_re, seg1_im = antenna_samples(beats, antenna, body_starts[j + b + 1], BODY)
                lag_re, lag_im, exponent = block_lists(seg0_re + seg1_re, seg0_im + seg1_im, ref_re, ref_im)
                blocks.append((lag_re, lag_im, exponent, marks[j + 1][1]))
            symbols.append(blocks)
        result.append(symbols)
    return result


def accumulate(profile, values, block_number, first, long):
    """Add one block's powers into an antenna profile."""
    lags = len(profile)
    if block_number == 0:
        base = 0
    else:
        base = HALF + (LONG_OFFSET if long else 0)
    for p, v in enumerate(values):
        lag = base + p
        if lag >= lags:
            break
        profile[lag] = v if first else sat32u(profile[lag] + v)
    if block_number == 1 and first and long:
        for lag in range(HALF, HALF + LONG_OFFSET):
            profile[lag] = 0


def block_powers(lag_re, lag_im, exponent, p_shift):
    scale = 2 * exponent - p_shift
    if scale >= 0:
        return [sat32u((i * i + q * q) << scale) for i, q in zip(lag_re, lag_im)]
    return [sat32u((i * i + q * q) >> -scale) for i, q in zip(lag_re, lag_im)]


def antenna_profiles(blocks, settings, p_shift=None, trace=None):
    if p_shift is None:
        p_shift = settings['power_shift']
    lags = HALF * settings['blocks']
    profiles = []
    for antenna, symbols in enumerate(blocks):
        profile = [0] * lags
        for j, symbol_blocks in enumerate(symbols):
            contribution = [0] * lags
            for b, (lag_re, lag_im, exponent, long) in enumerate(symbol_blocks):
                values = block_powers(lag_re, lag_im, exponent, p_shift)
                accumulate(profile, values, b, j == 0, long)
                if trace is not None:
                    accumulate(contribution, values, b, True, long)
            if trace is not None:
                trace.setdefault(antenna, []).append(contribution)
        profiles.append(profile)
    return profiles


def fit_power_shift(blocks, settings):
    """Return the smallest power shift whose summed profile stays below 2^32."""
    low = 0
    high = 63
    while low < high:
        middle = (low + high) // 2
        profiles = antenna_profiles(blocks, settings, middle)
        if max(sum(values) for values in zip(*profiles)) < 1 << 32:
            high = middle
        else:
            low = middle + 1
    return low


def leading_edge(profile, settings, offsets, candidate, second, noise):
    """Return (delay, lag, value) of the reported path.

    The second run's peak is resolved too, copy rule included, where the
    first candidate's path lies beyond it and is not a replica of that path
    or of its image, and the earlier of the two paths is reported. A first
    path in block 1 is the later path of the second peak's one-symbol test.
    """
    delay, lag, value = resolve(profile, settings, offsets, candidate, noise)
    if second is not None and path_position(delay) > second and not explained(second, delay, settings, offsets):
        found_path = (delay, lag, value) if path_position(delay) >= HALF + offsets['offset1'] else None
        other = resolve(profile, settings, offsets, second, noise, found_path=found_path)
        if other[0] < delay:
            return other
    return delay, lag, value


def report_from_profiles(profiles, settings, offsets):
    summed = [sum(values) for values in zip(*profiles)]
    found, edge, peak_lag, peak_value, noise_sum, noise_cells = cfar(
        summed, settings['window'], settings['guard'], settings['scale'], offsets['gap'])
    second = None
    delay = 0
    lag = 0
    value = 0
    if found:
        hits = crossings(summed, settings['window'], settings['guard'], settings['scale'], offsets['gap'])
        second = second_candidate(summed, hits, edge)
        delay, lag, value = leading_edge(summed, settings, offsets, peak_lag, second, (noise_sum, noise_cells))
    beats = pack_report(settings['tag'], found, delay, lag, value, noise_sum, noise_cells)
    report = unpack_report(beats)
    report['beats'] = beats
    report['profile'] = summed
    report['antenna_profiles'] = profiles
    report['first_crossing'] = edge
    report['candidate'] = peak_lag
    report['second_candidate'] = second
    return report


def search(beats, settings, reference, trace=False):
    """Search one occasion and return its report with the profiles behind it.

    beats holds (tuser, tdata) pairs as seen at the sample port. With trace
    set, the report also holds each symbol's own powers per antenna, placed
    at their profile lags, under 'symbol_powers'.
    """
    blocks = search_blocks(beats, settings, reference)
    symbol_powers = {} if trace else None
    profiles = antenna_profiles(blocks, settings, trace=symbol_powers)
    offsets = occasion_offsets(occasion_symbols(beats, settings), settings)
    report = report_from_profiles(profiles, settings, offsets)
    report['exponents'] = [[[entry[2] for entry in symbol] for symbol in symbols] for symbols in blocks]
    if trace:
        report['symbol_powers'] = [symbol_powers[a] for a in range(ANTENNAS)]
    return report
