"""Test band: stereo FM stations with RDS at the bin centres, as 14-bit I/Q at 12.8 MS/s."""

from dataclasses import dataclass, field

import numpy as np

SAMPLE_RATE = 12_800_000
BINS = 64
BIN_SPACING = SAMPLE_RATE // BINS
PEAK_DEVIATION = 75_000.0
PILOT_HZ = 19_000.0
RDS_HZ = 3 * PILOT_HZ
FE_MAX = (1 << 13) - 1
FE_MIN = -(1 << 13)

# The modulation phase is built at 1.6 MS/s and interpolated to the full rate, because a
# sine per station and sample at 12.8 MS/s would dominate the run time.
PHASE_DECIMATION = 8
PHASE_RATE = SAMPLE_RATE / PHASE_DECIMATION

# RDS baseband is shaped at 64 samples a bit, then interpolated to the phase rate
RDS_OVERSAMPLE = 64
RDS_SPAN_BITS = 4

MPX_PILOT = 0.09
AUDIO_LEVEL = 0.65

# RDS check word generator x^10 + x^8 + x^7 + x^5 + x^4 + x^3 + 1 and offset words
RDS_POLY = 0x5B9
RDS_OFFSET_WORDS = {"A": 0x0FC, "B": 0x198, "C": 0x168, "C'": 0x350, "D": 0x1B4}

# offset codes as the output word carries them
OFFSET_CODE = {"A": 0, "B": 1, "C": 2, "C'": 3, "D": 4}


@dataclass
class Station:
    bin: int
    stereo: bool = True
    rds_carrier: str = "locked"
    rds_offset_hz: float = 0.0
    rds_level: float = 0.03
    deemph75: bool = False
    left_hz: float = 1000.0
    right_hz: float = 1250.0
    audio_level: float = AUDIO_LEVEL
    amplitude: float = 300.0
    pi_code: int = 0x5200
    pty: int = 10
    ps_name: str = "FMD"
    radiotext: str = ""


@dataclass
class Band:
    fe_re: np.ndarray
    fe_im: np.ndarray
    clipped: int
    rds: list = field(default_factory=list)


def bin_frequency(bin_index):
    """Carrier offset in Hz of a bin (bins 32..63 are the negative half)."""
    return (bin_index - BINS if bin_index >= BINS // 2 else bin_index) * BIN_SPACING


# RDS blocks and groups

def check_word(info):
    register = (info & 0xFFFF) << 10
    for bit in range(25, 9, -1):
        if register >> bit & 1:
            register ^= RDS_POLY << (bit - 10)
    return register & 0x3FF


def codeword(info, offset):
    """26-bit block: 16 information bits, then the check word with the offset word added."""
    return (info & 0xFFFF) << 10 | (check_word(info) ^ RDS_OFFSET_WORDS[offset])


def group_0a(station, address, version_b=False):
    block_b = (0 << 12) | (int(version_b) << 11) | (1 << 10) | (station.pty << 5) | (1 << 3) | address
    ps = station.ps_name.ljust(8)[:8]
    block_d = ord(ps[2 * address]) << 8 | ord(ps[2 * address + 1])
    if version_b:
        return [(station.pi_code, "A"), (block_b, "B"), (station.pi_code, "C'"), (block_d, "D")]
    # no alternative frequencies (224), then a filler code (205)
    return [(station.pi_code, "A"), (block_b, "B"), (0xE0CD, "C"), (block_d, "D")]


def group_2a(station, address):
    text = station.radiotext.ljust(32)[:32]
    block_b = (2 << 12) | (1 << 10) | (station.pty << 5) | address
    block_c = ord(text[4 * address]) << 8 | ord(text[4 * address + 1])
    block_d = ord(text[4 * address + 2]) << 8 | ord(text[4 * address + 3])
    return [(station.pi_code, "A"), (block_b, "B"), (block_c, "C"), (block_d, "D")]


def group_15b(station, address):
    block_b = (15 << 12) | (1 << 11) | (1 << 10) | (station.pty << 5) | (1 << 3) | address
    return [(station.pi_code, "A"), (block_b, "B"), (station.pi_code, "C'"), (block_b, "D")]


def group_cycle(station):
    """One round of the station's RDS groups: 0A and 2A interleaved, then a 15B."""
    groups = []
    for segment in range(8):
        groups.append(group_0a(station, segment % 4))
        groups.append(group_2a(station, segment))
    groups.append(group_15b(station, 0))
    return groups


def block_stream(station, first_group, count):
    cycle = group_cycle(station)
    blocks = []
    group = first_group
    while len(blocks) < count:
        blocks.extend(cycle[group % len(cycle)])
        group += 1
    return blocks[:count]


def block_bits(blocks):
    bits = []
    for info, offset in blocks:
        word = codeword(info, offset)
        bits.extend((word >> (25 - i)) & 1 for i in range(26))
    return np.array(bits, dtype=np.int8)


def differential(bits):
    """Differential encoding, e(i) = d(i) xor e(i-1), starting from 0."""
    return np.bitwise_xor.accumulate(bits.astype(np.int8))


def biphase_pulse():
    """Shaped biphase symbol at RDS_OVERSAMPLE samples a bit, peak normalized to 1.

    The impulse pair (+1 at t = 0, -1 at half a bit) is filtered with cos(pi f td / 4) up to
    f = 2 / td, the RDS spectrum shaping.
    """
    span = RDS_SPAN_BITS * RDS_OVERSAMPLE
    t = np.arange(-span, span + 1) / RDS_OVERSAMPLE
    a = 0.25
    denominator = a * a - 4.0 * t * t
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    shape = np.where(singular, 1.0 / (4.0 * a * a), np.cos(np.pi * t / a) / (np.pi * safe))
    half = RDS_OVERSAMPLE // 2
    pulse = np.zeros(len(shape) + half)
    pulse[:len(shape)] += shape
    pulse[half:] -= shape
    return pulse / np.max(np.abs(pulse)), span


def rds_baseband(symbols):
    """Biphase baseband at RDS_OVERSAMPLE samples a bit; sample 0 is the first symbol's start."""
    pulse, span = biphase_pulse()
    impulses = np.zeros(len(symbols) * RDS_OVERSAMPLE)
    impulses[::RDS_OVERSAMPLE] = 2.0 * symbols - 1.0
    wave = np.convolve(impulses, pulse)
    return wave[span:span + len(impulses)]


# modulation

def preemphasized(level, hz, tau):
    gain = complex(1.0, 2.0 * np.pi * hz * tau)
    return level * abs(gain), np.angle(gain)


def station_phase(station, first, count, rng):
    """Modulation phase in radians on the 1.6 MS/s grid, points first-1 .. first+count+1."""
    t = (np.arange(first - 1, first + count + 2)) / PHASE_RATE
    tau = 75e-6 if station.deemph75 else 50e-6

    left_level, left_shift = preemphasized(station.audio_level, station.left_hz, tau)
    right_level, right_shift = preemphasized(station.audio_level, station.right_hz, tau)
    left_start, right_start, pilot_start = rng.uniform(0, 2 * np.pi, 3)
    left = left_level * np.sin(2 * np.pi * station.left_hz * t + left_start + left_shift)

    if station.stereo:
        right = right_level * np.sin(2 * np.pi * station.right_hz * t + right_start + right_shift)
        pilot = 2 * np.pi * PILOT_HZ * t + pilot_start
        mpx = 0.5 * (left + right) + 0.5 * (left - right) * np.sin(2 * pilot) + MPX_PILOT * np.sin(pilot)
    else:
        mpx = left
        pilot = None

    # RDS subcarrier and its data
    if station.rds_carrier == "locked":
        carrier = np.sin(3 * pilot)
        carrier_hz = RDS_HZ
    elif station.rds_carrier == "quadrature":
        carrier = np.cos(3 * pilot)
        carrier_hz = RDS_HZ
    else:
        carrier_hz = RDS_HZ + station.rds_offset_hz
        carrier = np.sin(2 * np.pi * carrier_hz * t + rng.uniform(0, 2 * np.pi))

    # A free-running encoder derives its bit clock from its own 57 kHz, so the bit rate
    # follows the carrier offset.
    bit_rate = carrier_hz / 48.0
    bit_start = t[0] - (RDS_SPAN_BITS + rng.uniform(0.0, 1.0)) / bit_rate
    bit_count = int(np.ceil((t[-1] - bit_start) * bit_rate)) + RDS_SPAN_BITS + 26
    block_count = bit_count // 26 + 1
    first_group = int(rng.integers(0, 17))
    blocks = block_stream(station, first_group, block_count)
    symbols = differential(block_bits(blocks))
    wave = rds_baseband(symbols)
    position = (t - bit_start) * bit_rate * RDS_OVERSAMPLE
    mpx = mpx + station.rds_level * np.interp(position, np.arange(len(wave)), wave) * carrier

    # phase is the running sum of the frequency, 75 kHz at mpx = 1
    phase = np.cumsum(mpx) * (2 * np.pi * PEAK_DEVIATION / PHASE_RATE)

    # A block is complete when its last bit has ended.
    block_end = bit_start + 26 * (np.arange(len(blocks)) + 1) / bit_rate
    sent = {
        "end_time": block_end,
        "offset": np.array([OFFSET_CODE[offset] for _, offset in blocks], dtype=np.int64),
        "word": np.array([info for info, _ in blocks], dtype=np.int64),
    }
    return phase, sent


def interpolation_weights():
    u = np.arange(PHASE_DECIMATION) / PHASE_DECIMATION
    return np.stack([
        -u * (u - 1) * (u - 2) / 6,
        (u + 1) * (u - 1) * (u - 2) / 2,
        -(u + 1) * u * (u - 2) / 2,
        (u + 1) * u * (u - 1) / 6,
    ]).astype(np.float32)


def band(stations, samples, seed=1, chunk=1 << 20):
    """Sum of the stations, quantized to 14 bits; clipped counts the saturated I and Q values."""
    if samples % PHASE_DECIMATION:
        raise ValueError("sample count must be a multiple of 8")
    points = samples // PHASE_DECIMATION
    weights = interpolation_weights()
    total = np.zeros(samples, dtype=np.complex64)
    sent = []

    for index, station in enumerate(stations):
        rng = np.random.default_rng([seed, index])
        carrier_start = rng.uniform(0, 2 * np.pi)
        phase, blocks = station_phase(station, 0, points, rng)
        phase = phase.astype(np.float32)
        sent.append(blocks)

        # carrier at the bin centre, exactly periodic in 64 samples
        k = np.arange(BINS)
        rotor = (station.amplitude * np.exp(1j * (2 * np.pi * station.bin * k / BINS + carrier_start))).astype(np.complex64)

        for start in range(0, points, chunk // PHASE_DECIMATION):
            stop = min(points, start + chunk // PHASE_DECIMATION)
            fine = sum(phase[start + j:stop + j, None] * weights[j] for j in range(4)).reshape(-1)
            first = start * PHASE_DECIMATION
            last = stop * PHASE_DECIMATION
            tone = np.cos(fine) + 1j * np.sin(fine)
            total[first:last] += tone * np.resize(rotor, last - first)

    fe_re = np.rint(total.real).astype(np.int64)
    fe_im = np.rint(total.imag).astype(np.int64)
    clipped = int(np.count_nonzero((fe_re > FE_MAX) | (fe_re < FE_MIN)) + np.count_nonzero((fe_im > FE_MAX) | (fe_im < FE_MIN)))
    fe_re = np.clip(fe_re, FE_MIN, FE_MAX)
    fe_im = np.clip(fe_im, FE_MIN, FE_MAX)
    return Band(fe_re=fe_re, fe_im=fe_im, clipped=clipped, rds=sent)


# test plan

SLOTS = 48
MONO_SLOT = 9
QUADRATURE_SLOT = 22
RIGHT_TONES = (1250.0, 1375.0, 1500.0, 1625.0)
RDS_LEVELS = (0.02, 0.03, 0.04)


def occupied_bins():
    """Every bin but multiples of 4, so DC and the band edge (bin 32) stay empty."""
    return [k for k in range(BINS) if k % 4]


def empty_bins():
    return [k for k in range(BINS) if k % 4 == 0]


def workload():
    """Stations of the 48 slots and the station table (bin, enable, deemph75) that tunes them.

    Slots take the occupied bins in a scrambled order (slot s gets the (7 s mod 48)-th), so
    that the table, and not the bin order, decides the groups.
    """
    bins = occupied_bins()
    stations = []
    for slot in range(SLOTS):
        right_hz = RIGHT_TONES[slot % len(RIGHT_TONES)]
        station = Station(
            bin=bins[(7 * slot) % SLOTS],
            deemph75=(slot % 3 == 0),
            right_hz=right_hz,
            rds_level=RDS_LEVELS[slot % len(RDS_LEVELS)],
            pi_code=0x5201 + slot,
            ps_name=f"FMD {slot:02d}",
            radiotext=f"Slot {slot:02d} left 1000 Hz right {int(right_hz)} Hz\r",
        )
        if slot == MONO_SLOT:
            station.stereo = False
            station.rds_carrier = "free"
            station.rds_offset_hz = 5.0
            station.right_hz = station.left_hz
            station.radiotext = f"Slot {slot:02d} mono 1000 Hz\r"
        if slot == QUADRATURE_SLOT:
            station.rds_carrier = "quadrature"
        stations.append(station)
    table = [(station.bin, 1, int(station.deemph75)) for station in stations]
    return stations, table
