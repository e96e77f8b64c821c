# Searcher stimulus

import cmath
import math

import srs_model

SLOT_SYMBOLS = 14


def prefix_length(slot_symbol):
    """Return the prefix of a symbol at 30 kHz, where a slot is half a subframe."""
    if slot_symbol % SLOT_SYMBOLS == 0:
        return srs_model.LONG_PREFIX
    return srs_model.SHORT_PREFIX


def fft(values, inverse=False):
    """Radix-2 complex FFT in floating point, unscaled both ways."""
    n = len(values)
    bits = n.bit_length() - 1
    out = [0j] * n
    for i, value in enumerate(values):
        out[int(format(i, '0%db' % bits)[::-1], 2)] = complex(value)
    sign = 1.0 if inverse else -1.0
    size = 2
    while size <= n:
        step = cmath.exp(sign * 2j * math.pi / size)
        for base in range(0, n, size):
            w = 1.0
            for j in range(size // 2):
                a = out[base + j]
                b = out[base + j + size // 2] * w
                out[base + j] = a + b
                out[base + j + size // 2] = a - b
                w *= step
        size *= 2
    return out


def quantize(value):
    """Round a float to a 16-bit sample, clipping at full scale."""
    x = math.floor(value + 0.5)
    return max(-32768, min(32767, x))


def qpsk_body(rng, rms, comb=1, occupied=srs_model.BODY):
    """Make a 1,024-sample QPSK body from random subcarriers of one comb.

    The occupied subcarriers sit around DC. All 1,024 are used by default,
    which gives a flat spectrum, so a path makes a peak one lag wide. With
    a comb of 4 only every fourth subcarrier carries a symbol, and the body
    then repeats every 256 samples.
    """
    bins = [0j] * srs_model.BODY
    for k in range(-occupied // 2, occupied // 2):
        if k % comb:
            continue
        bins[k % srs_model.BODY] = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
    samples = fft(bins, inverse=True)
    power = sum(abs(x) ** 2 for x in samples) / (2 * len(samples))
    gain = rms / math.sqrt(power)
    return [(quantize(x.real * gain), quantize(x.imag * gain)) for x in samples]


def largest_prime_below(limit):
    for candidate in range(limit - 1, 1, -1):
        if all(candidate % d for d in range(2, int(candidate ** 0.5) + 1)):
            return candidate
    raise ValueError('no prime below %d' % limit)


# Cyclic shifts of each transmission comb, TS 38.211 section 6.4.1.4.2
MAX_CYCLIC_SHIFTS = {2: 8, 4: 12, 8: 6}


def srs_body(rms, comb, blocks_of_twelve=72, group=0, cyclic_shift=0, comb_offset=0):
    """Make a 1,024-sample SRS body as TS 38.211 section 6.4.1.4 builds it.

    The low-PAPR sequence of section 5.2.2 (sequence number 0, no hopping)
    takes length M = 12 m / comb with m of blocks_of_twelve, is rotated by
    the cyclic shift and sits on every comb-th subcarrier of a band centred
    on DC, starting at comb_offset.
    """
    length = 12 * blocks_of_twelve // comb
    prime = largest_prime_below(length)
    q_bar = prime * (group + 1) / 31.0
    q = math.floor(q_bar + 0.5)
    alpha = 2.0 * math.pi * cyclic_shift / MAX_CYCLIC_SHIFTS[comb]
    bins = [0j] * srs_model.BODY
    first = -comb * length // 2 + comb_offset
    for n in range(length):
        m = n % prime
        base = cmath.exp(-1j * math.pi * q * m * (m + 1) / prime)
        bins[(first + comb * n) % srs_model.BODY] = cmath.exp(1j * alpha * n) * base
    samples = fft(bins, inverse=True)
    power = sum(abs(x) ** 2 for x in samples) / (2 * len(samples))
    gain = rms / math.sqrt(power)
    return [(quantize(x.real * gain), quantize(x.imag * gain)) for x in samples]


def reference_from_body(body):
    """Return the 512 reference words of a body, in store order.

    The spectrum is the model's own forward transform of the zero-padded
    body, scaled so that its largest I or Q is full scale.
    """
    window = list(body) + [(0, 0)] * srs_model.BODY
    points, _ = srs_model.forward_fft(window)
    largest = max(max(abs(i), abs(q)) for i, q in points)
    gain = 32767.0 / largest
    scaled = [(quantize(i * gain), quantize(q * gain)) for i, q in points]
    return srs_model.reference_words(scaled)


def random_paths(rng, delays, amplitudes):
    """Give each antenna the same delays with its own random phases."""
    channel = []
    for _ in range(srs_model.ANTENNAS):
        paths = []
        for delay, amplitude in zip(delays, amplitudes):
            paths.append((delay, cmath.rect(amplitude, rng.uniform(0.0, 2.0 * math.pi))))
        channel.append(paths)
    return channel


def build_stream(rng, symbols, start_slot_symbol, lead, transmissions, noise_rms):
    """Build the sample port's beats for a run of marked symbols.

    The stream opens with lead unmarked beats, then symbols marked symbols
    from slot symbol start_slot_symbol on. Each transmission is a dict with
    'first' and 'count' (stream symbols that carry the body), 'body' and
    'channel' (per antenna a list of (delay, complex gain)). Returns the
    beats as (tuser, tdata) and the beat index of every mark.
    """
    marks = []
    longs = []
    position = lead
    for k in range(symbols):
        prefix = prefix_length(start_slot_symbol + k)
        marks.append(position)
        longs.append(prefix == srs_model.LONG_PREFIX)
        position += prefix + srs_model.BODY
    length = position

    # Add every delayed transmission at every antenna
    received = [[0j] * length for _ in range(srs_model.ANTENNAS)]
    for transmission in transmissions:
        sent = {}
        body = [complex(i, q) for i, q in transmission['body']]
        for k in range(transmission['first'], transmission['first'] + transmission['count']):
            prefix = srs_model.LONG_PREFIX if longs[k] else srs_model.SHORT_PREFIX
            symbol = body[-prefix:] + body
            for n, value in enumerate(symbol):
                sent[marks[k] + n] = value
        for antenna, paths in enumerate(transmission['channel']):
            trace = received[antenna]
            for delay, gain in paths:
                for t, value in sent.items():
                    if t + delay < length:
                        trace[t + delay] += gain * value

    # Add noise and pack the beats
    mark_flags = {index: long for index, long in zip(marks, longs)}
    beats = []
    for t in range(length):
        tdata = 0
        for antenna in range(srs_model.ANTENNAS):
            value = received[antenna][t]
            i = quantize(value.real + rng.gauss(0.0, noise_rms))
            q = quantize(value.imag + rng.gauss(0.0, noise_rms))
            tdata |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * antenna)
        tuser = 0
        if t in mark_flags:
            tuser = 1 | (2 if mark_flags[t] else 0)
        beats.append((tuser, tdata))
    return beats, marks
