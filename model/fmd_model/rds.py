"""RDS decoder reference (fmd_rds), bit exact against the RTL.

Each MPX sample is mixed to I and Q at its reference phase (the tripled
pilot phase, or the nominal 57 kHz ramp) plus the station's tracked carrier
offset, less 45 degrees, and the eight products of a burst are summed.
Everything after the burst sum runs once per burst at 50 kS/s.
"""

import numpy as np

DEFAULT_COSTAS = 3
DEFAULT_TIMING = 6

BURST = 8
FREE_STEP = 9339
CARRIER_STEP = 2348810
BIT_STEP = 6226
BIT_PHASE = 1 << 18
DELTA_MIN = -512
DELTA_MAX = 511
FREQ_MIN = -65536
FREQ_MAX = 65535
AMBIGUITY_LIMIT = 15
MISS_LIMIT = 4

POLY = 0x5B9
OFFSET_WORDS = (0x0FC, 0x198, 0x168, 0x350, 0x1B4)
OFFSET_NAMES = ("A", "B", "C", "C'", "D")
SUCCESSOR = np.array([1, 2, 4, 4, 0], dtype=np.int64)

# round(127 * sin(2 pi (j + 0.5) / 256)), first quadrant
SINE_QUARTER = np.array([
    2, 5, 8, 11, 14, 17, 20, 23, 26, 29, 32, 35, 38, 41, 44, 47,
    50, 53, 56, 58, 61, 64, 67, 69, 72, 74, 77, 79, 82, 84, 86, 89,
    91, 93, 95, 97, 99, 101, 103, 105, 106, 108, 110, 111, 113, 114, 115, 117,
    118, 119, 120, 121, 122, 123, 124, 124, 125, 125, 126, 126, 127, 127, 127, 127,
], dtype=np.int64)


def sine8(index):
    """Sine of (index + 0.5) / 256 cycles, amplitude 127, index 0..255."""
    index = np.asarray(index, dtype=np.int64) & 255
    quadrant = index >> 6
    offset = index & 63
    magnitude = np.where(quadrant & 1, SINE_QUARTER[63 - offset], SINE_QUARTER[offset])
    return np.where(quadrant >= 2, -magnitude, magnitude)


def remainder(word, bits=26):
    """Remainder of word(x) modulo the RDS generator polynomial."""
    word = np.asarray(word, dtype=np.int64)
    result = np.zeros_like(word)
    for position in range(bits - 1, -1, -1):
        result = (result << 1) | ((word >> position) & 1)
        result = np.where(result & 0x400, result ^ POLY, result)
    return result


def reference_phase(seed_phase, pilot):
    """Reference phase of every sample (stations, samples), 2^16 a cycle."""
    seed_phase = np.asarray(seed_phase, dtype=np.int64) & 0xFFFF
    samples = seed_phase.shape[1]
    index = np.arange(samples) % BURST
    free = (index * FREE_STEP) & 0xFFFF
    return np.where(np.repeat(pilot, BURST, axis=1), seed_phase, free[None, :])


def burst_sums(mpx, reference, theta):
    """Burst sums I and Q of one burst: mpx and reference (stations, 8), theta (stations,)."""
    phase = ((reference + (theta >> 8)[:, None]) & 0xFFFF) >> 8
    sum_i = (256 + (mpx * sine8(phase + 32)).sum(axis=1)) >> 9
    sum_q = (256 + (mpx * sine8(phase + 96)).sum(axis=1)) >> 9
    return sum_i, sum_q


class State:
    """Per-station state, all zero at start (the five u_dec2 words)."""

    names = ("theta", "freq", "z1i", "z2i", "z1q", "z2q", "tau", "delta", "ambiguity",
             "coded", "first_half", "second_half", "middle", "first_q", "second_q", "shift",
             "synced", "candidate", "expected", "count", "misses")

    def __init__(self, stations):
        for name in self.names:
            setattr(self, name, np.zeros(stations, dtype=np.int64))

    def clear(self, mask):
        for name in self.names:
            getattr(self, name)[mask] = 0


# station record as fmd_rds_track packs it, from bit 0 up: field and width
RECORD_FIELDS = (("theta", 24), ("freq", 17), ("tau", 18), ("delta", 10), ("ambiguity", 4),
                 ("coded", 1), ("z1i", 20), ("z2i", 21), ("z1q", 20), ("z2q", 21),
                 ("first_half", 22), ("second_half", 22), ("middle", 22), ("first_q", 22),
                 ("second_q", 22), ("shift", 26), ("synced", 1), ("candidate", 1),
                 ("expected", 3), ("count", 5), ("misses", 3))
RECORD_WORDS = 5
RECORD_WORD_BITS = 61


def record_words(state, station):
    """The five u_dec2 words of a station's record, word 0 first."""
    record = 0
    position = 0
    for name, width in RECORD_FIELDS:
        record |= (int(getattr(state, name)[station]) & ((1 << width) - 1)) << position
        position += width
    mask = (1 << RECORD_WORD_BITS) - 1
    return [(record >> (RECORD_WORD_BITS * word)) & mask for word in range(RECORD_WORDS)]


def step(state, sum_i, sum_q, pilot, costas, timing):
    """One burst of every station. Returns (valid, offset, block) arrays."""
    st = state

    # two first-order low-pass sections
    st.z1i = st.z1i + sum_i - (st.z1i >> 2)
    x1i = st.z1i >> 2
    st.z2i = st.z2i + x1i - (st.z2i >> 3)
    x2i = st.z2i >> 3
    st.z1q = st.z1q + sum_q - (st.z1q >> 2)
    x1q = st.z1q >> 2
    st.z2q = st.z2q + x1q - (st.z2q >> 3)
    x2q = st.z2q >> 3

    # biphase integrate and dump, I and Q
    quarter = st.tau >> 16
    early = quarter < 2
    st.first_half = st.first_half + np.where(early, x2i, 0)
    st.second_half = st.second_half + np.where(early, 0, x2i)
    st.middle = st.middle + np.where((quarter == 1) | (quarter == 2), x2i, 0)
    st.first_q = st.first_q + np.where(early, x2q, 0)
    st.second_q = st.second_q + np.where(early, 0, x2q)
    total = st.tau + BIT_STEP + st.delta
    wrap = total >= BIT_PHASE
    st.tau = total & (BIT_PHASE - 1)

    # bit decision and Costas error, used where the bit ends
    negative = st.first_half < st.second_half
    error = np.where(negative, st.second_q - st.first_q, st.first_q - st.second_q)
    proportional = np.where(wrap, ((error << 2) >> costas) << 6, 0)
    integral = (error << 2) >> (2 * costas)

    # carrier phase every burst, frequency offset at the end of a bit
    advance = np.where(pilot, 0, CARRIER_STEP)
    st.theta = (st.theta + advance + st.freq + proportional) & 0xFFFFFF
    st.freq = np.where(wrap, np.clip(st.freq + integral, FREQ_MIN, FREQ_MAX), st.freq)

    stations = sum_i.shape[0]
    valid = np.zeros(stations, dtype=bool)
    offset = np.zeros(stations, dtype=np.int64)
    block = np.zeros(stations, dtype=np.int64)
    if not wrap.any():
        return valid, offset, block

    # timing and half-bit ambiguity
    coded = negative.astype(np.int64)
    data = coded ^ st.coded
    timing_error = np.where(negative, st.middle, -st.middle)
    delta = np.clip(timing_error >> timing, DELTA_MIN, DELTA_MAX)
    same = (st.first_half < 0) == (st.second_half < 0)
    ambiguity = np.where(same, np.minimum(st.ambiguity + 2, AMBIGUITY_LIMIT),
                         np.maximum(st.ambiguity - 1, 0))
    flip = ambiguity == AMBIGUITY_LIMIT
    ambiguity = np.where(flip, 0, ambiguity)
    tau = np.where(flip, st.tau ^ (BIT_PHASE >> 1), st.tau)

    st.coded = np.where(wrap, coded, st.coded)
    st.delta = np.where(wrap, delta, st.delta)
    st.ambiguity = np.where(wrap, ambiguity, st.ambiguity)
    st.tau = np.where(wrap, tau, st.tau)
    for name in ("first_half", "second_half", "middle", "first_q", "second_q"):
        setattr(st, name, np.where(wrap, 0, getattr(st, name)))

    # block sync
    shift = ((st.shift << 1) | data) & 0x3FFFFFF
    syndrome = remainder(shift)
    code = np.full(stations, -1, dtype=np.int64)
    for value, word in enumerate(OFFSET_WORDS):
        code = np.where(syndrome == word, value, code)
    found = code >= 0
    boundary = st.count == 25
    expected_ok = (code == st.expected) | ((st.expected == 2) & (code == 3))
    next_count = np.where(boundary, 0, st.count + 1)

    synced = st.synced.copy()
    candidate = st.candidate.copy()
    expected = st.expected.copy()
    count = next_count
    misses = st.misses.copy()

    in_sync = st.synced == 1
    hold_good = in_sync & boundary & expected_ok
    hold_bad = in_sync & boundary & ~expected_ok
    misses = np.where(hold_good, 0, misses)
    misses = np.where(hold_bad, misses + 1, misses)
    expected = np.where(hold_good, SUCCESSOR[np.maximum(code, 0)], expected)
    expected = np.where(hold_bad, SUCCESSOR[st.expected], expected)
    drop = hold_bad & (misses == MISS_LIMIT)
    synced = np.where(drop, 0, synced)
    misses = np.where(drop, 0, misses)

    confirm = (st.synced == 0) & (st.candidate == 1) & boundary & expected_ok
    synced = np.where(confirm, 1, synced)
    candidate = np.where(confirm, 0, candidate)
    expected = np.where(confirm, SUCCESSOR[np.maximum(code, 0)], expected)
    misses = np.where(confirm, 0, misses)

    # a failed confirmation searches again on the same bit
    search = (st.synced == 0) & ((st.candidate == 0) | (boundary & ~expected_ok))
    start = search & found
    candidate = np.where(search, start.astype(np.int64), candidate)
    expected = np.where(start, SUCCESSOR[np.maximum(code, 0)], expected)
    count = np.where(start, 0, count)

    st.shift = np.where(wrap, shift, st.shift)
    st.synced = np.where(wrap, synced, st.synced)
    st.candidate = np.where(wrap, candidate, st.candidate)
    st.expected = np.where(wrap, expected, st.expected)
    st.count = np.where(wrap, count, st.count)
    st.misses = np.where(wrap, misses, st.misses)

    valid = wrap & (hold_good | confirm)
    offset = np.where(valid, code, 0)
    block = np.where(valid, (shift >> 10) & 0xFFFF, 0)
    return valid, offset, block


def decode(mpx, seed_phase, pilot_present_per_sample, costas=DEFAULT_COSTAS,
           timing=DEFAULT_TIMING, fresh=None, final=False):
    """Decode RDS for every station.

    mpx, seed_phase, pilot_present_per_sample: (stations, samples), samples
    in burst order (a multiple of 8). fresh: optional (stations, bursts),
    true where a station restarts from zero state at that burst.
    Returns (blocks, sync): blocks[s] is a list of (burst, offset, block),
    sync is (stations, bursts) with 1 where block sync is held after the burst.
    With final, the State after the last burst comes back as a third item.
    """
    mpx = np.atleast_2d(np.asarray(mpx, dtype=np.int64))
    seed_phase = np.atleast_2d(np.asarray(seed_phase, dtype=np.int64))
    present = np.atleast_2d(np.asarray(pilot_present_per_sample)).astype(bool)
    stations, samples = mpx.shape
    bursts = samples // BURST
    mpx = mpx[:, :bursts * BURST]
    seed_phase = seed_phase[:, :bursts * BURST]
    pilot = present[:, :bursts * BURST:BURST]

    reference = reference_phase(seed_phase, pilot)
    state = State(stations)
    blocks = [[] for _ in range(stations)]
    sync = np.zeros((stations, bursts), dtype=np.int64)
    for burst in range(bursts):
        if fresh is not None:
            state.clear(np.asarray(fresh)[:, burst].astype(bool))
        samples_now = slice(burst * BURST, (burst + 1) * BURST)
        sum_i, sum_q = burst_sums(mpx[:, samples_now], reference[:, samples_now], state.theta)
        valid, offset, block = step(state, sum_i, sum_q, pilot[:, burst], costas, timing)
        for station in np.flatnonzero(valid):
            blocks[station].append((burst, int(offset[station]), int(block[station])))
        sync[:, burst] = state.synced
    if final:
        return blocks, sync, state
    return blocks, sync


# test signal

MPX_HZ = 400000.0
LSB_HZ = 400000.0 / 65536.0
BIT_RATE = 1187.5


def encode_block(word, offset):
    """26-bit block: 16-bit information word and check word plus offset."""
    check = int(remainder(np.int64(word) << 10)) ^ OFFSET_WORDS[offset]
    return (word << 10) | check


def random_groups(groups, rng):
    """Random groups A B C/C' D. Returns the bit list and the sent (offset, word) list."""
    sent = []
    bits = []
    program = int(rng.integers(0, 65536))
    for _ in range(groups):
        words = [program] + [int(value) for value in rng.integers(0, 65536, 3)]
        version_b = (words[1] >> 11) & 1
        offsets = (0, 1, 3 if version_b else 2, 4)
        for word, offset in zip(words, offsets):
            sent.append((offset, word))
            block = encode_block(word, offset)
            bits.extend((block >> (25 - position)) & 1 for position in range(26))
    return np.array(bits, dtype=np.int64), sent


def rds_waveform(bits, samples, amplitude_hz, carrier_phase, bit_phase=0.0):
    """RDS subcarrier in MPX units: differential code, biphase symbols, DSB on the carrier.

    carrier_phase: radians per sample index (array of length samples).
    """
    coded = np.bitwise_xor.accumulate(bits)
    symbol = 2.0 * coded - 1.0
    time = np.arange(samples) / MPX_HZ
    position = time * BIT_RATE + bit_phase
    index = np.minimum(position.astype(np.int64), len(bits) - 1)
    fraction = position - np.floor(position)
    baseband = symbol[index] * np.sin(2.0 * np.pi * fraction)
    return amplitude_hz / LSB_HZ * baseband * np.cos(carrier_phase)


def test_signal(kind, seconds, rng, rds_hz=2000.0, offset_hz=5.0, noise_hz=600.0,
                difference_tone_hz=3000.0, difference_hz=15000.0):
    """One station's MPX, seed phase and pilot flags, with the sent blocks.

    kind "mono": L+R tone and RDS offset_hz off 57 kHz, no pilot.
    kind "stereo": pilot, L+R tone, L-R tone (difference_tone_hz at difference_hz
    of deviation), RDS in quadrature to the tripled pilot.
    """
    samples = int(seconds * MPX_HZ) // BURST * BURST
    groups = int(seconds * BIT_RATE / 104) + 2
    bits, sent = random_groups(groups, rng)
    time = np.arange(samples) / MPX_HZ
    noise = rng.normal(0.0, noise_hz / LSB_HZ, samples)
    start = rng.uniform(0, 2 * np.pi)
    bit_phase = rng.uniform(0, 1)
    if kind == "mono":
        carrier = 2 * np.pi * (57000.0 + offset_hz) * time + start
        audio = 30000.0 / LSB_HZ * np.sin(2 * np.pi * 1000.0 * time)
        mpx = audio + rds_waveform(bits, samples, rds_hz, carrier, bit_phase) + noise
        seed = np.zeros(samples)
        present = np.zeros(samples, dtype=bool)
    else:
        pilot_phase = 2 * np.pi * 19000.0 * time + start
        pilot = 6750.0 / LSB_HZ * np.cos(pilot_phase)
        left_plus_right = 20000.0 / LSB_HZ * np.sin(2 * np.pi * 1000.0 * time)
        left_minus_right = difference_hz / LSB_HZ * np.sin(2 * np.pi * difference_tone_hz * time) * np.cos(2 * pilot_phase)
        carrier = 3 * pilot_phase + np.pi / 2
        mpx = pilot + left_plus_right + left_minus_right + rds_waveform(bits, samples, rds_hz, carrier, bit_phase) + noise
        seed = np.round(3 * pilot_phase / (2 * np.pi) * 65536.0)
        present = np.ones(samples, dtype=bool)
    mpx = np.clip(np.round(mpx), -32768, 32767).astype(np.int64)
    seed = seed.astype(np.int64) & 0xFFFF
    bits_sent = int(samples / MPX_HZ * BIT_RATE)
    return mpx, seed, present, sent[:bits_sent // 26]


def score(decoded, sent):
    """Decoded blocks that match a sent block, decoded blocks that don't, and the first sync burst."""
    sent_set = set(sent)
    good = sum(1 for _, offset, word in decoded if (offset, word) in sent_set)
    first = decoded[0][0] if decoded else None
    return good, len(decoded) - good, first
