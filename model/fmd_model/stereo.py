"""Bit-exact model of the stereo decoder (fmd_stereo): pilot loop, decimation to 50 kS/s,
matrix, de-emphasis and the pilot-present flag, for every station at once.

Every value is an integer and every step matches the RTL bit for bit. The RTL tables
rtl/fmd_stereo_sine.sv and rtl/fmd_stereo_taps.sv are generated from here with
``python3 -m fmd_model.stereo sine`` and ``python3 -m fmd_model.stereo taps``.
"""

import math
import sys

import numpy as np

DEFAULT_PILOT_KP = 3
DEFAULT_PILOT_KI = 8
DEFAULT_PILOT_THRESHOLD = 512

SAMPLES_PER_BURST = 8
SAMPLE_RATE = 400_000.0
PILOT_HZ = 19_000.0

# pilot NCO: phase 2^20 = one cycle, frequency offset 2^32 = one cycle per sample
PHASE_BITS = 20
FREQ_BITS = 22
FREQ_FRACTION = 12
PILOT_STEP = int(math.floor(PILOT_HZ / SAMPLE_RATE * (1 << PHASE_BITS) + 0.5))
PROP_SHIFT_BASE = 10
INTEG_SHIFT_BASE = 6

# quarter-wave table over a 10-bit phase, sampled at bin midpoints
TABLE_PHASE_BITS = 10
SINE_AMPLITUDE = 511
SINE_TABLE = np.array(
    [int(math.floor(SINE_AMPLITUDE * math.sin(2 * math.pi * (i + 0.5) / (1 << TABLE_PHASE_BITS)) + 0.5))
     for i in range(1 << (TABLE_PHASE_BITS - 2))],
    dtype=np.int64,
)

# L-R product x * sin(2 theta) scaled to 2 x, saturated to 16 bits
DEMOD_SHIFT = 8

# pilot amplitude: each x * sin(theta) is cut by 8 bits, and the burst sum of 8 is then
# about 8 times the amplitude
AMPLITUDE_PRESHIFT = 8
AMPLITUDE_SHIFT = 3
AMPLITUDE_FRACTION = 8
AMPLITUDE_BITS = 21

# decimator: 24 taps over three bursts, DC gain 1.5 after the 12-bit shift
DECIMATOR_LENGTH = 24
DECIMATOR_SHIFT = 12
DECIMATOR_GAIN = 1.5
DECIMATOR_TAPS = np.array(
    [13, 30, 59, 99, 149, 209, 275, 346, 406, 463, 502, 521,
     521, 502, 463, 406, 346, 275, 209, 149, 99, 59, 30, 13],
    dtype=np.int64,
)

# de-emphasis y += K * (u - y_hi), y with 6 fraction bits: K/64 = 1 - exp(-T/tau)
DEEMPH_FRACTION = 6
DEEMPH_K50 = 21
DEEMPH_K75 = 15


def decimator_design():
    """Weighted least-squares design of the decimator, scaled and rounded to DECIMATOR_TAPS."""
    half = DECIMATOR_LENGTH // 2
    freq = np.linspace(0.0, SAMPLE_RATE / 2, 4000)
    target = (freq <= 10_000.0).astype(float)
    weight = np.where(freq <= 10_000.0, 1.0, 0.0)
    for low, high in ((35e3, 65e3), (85e3, 115e3), (135e3, 165e3), (185e3, 200e3)):
        weight = np.where((freq >= low) & (freq <= high), 30.0, weight)
    basis = np.array([2 * np.cos(2 * np.pi * freq * (k + 0.5) / SAMPLE_RATE) for k in range(half)]).T
    root = np.sqrt(weight)
    coef = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
    total = int(DECIMATOR_GAIN * (1 << DECIMATOR_SHIFT))
    outer = np.floor(coef[::-1] / (2 * coef.sum()) * total + 0.5).astype(np.int64)

    # the two centre taps take the rounding remainder, which is even
    outer[-1] += (total - 2 * outer.sum()) // 2
    return np.concatenate([outer, outer[::-1]])


def _signed(value, bits):
    value = value & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def _saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sine(phase10):
    """Table sine of a 10-bit phase (2^10 = one cycle), signed 10-bit."""
    phase10 = np.asarray(phase10, dtype=np.int64) & 0x3FF
    quarter = (1 << (TABLE_PHASE_BITS - 2)) - 1
    index = np.where(phase10 & 0x100, quarter - (phase10 & 0xFF), phase10 & 0xFF)
    value = SINE_TABLE[index]
    return np.where(phase10 & 0x200, -value, value)


def seed_phase(phase):
    """Tripled pilot phase as a 16-bit phase (2^16 = one cycle of 57 kHz)."""
    return (3 * (phase >> (PHASE_BITS - 16))) & 0xFFFF


def decode(mpx, deemph75, kp=DEFAULT_PILOT_KP, ki=DEFAULT_PILOT_KI,
           threshold=DEFAULT_PILOT_THRESHOLD, fresh=None, trace=False):
    """Audio, pilot flags and the RDS feed from MPX (stations, samples) in burst order.

    deemph75 is a flag per station (true for 75 us), or per station and burst when a station
    changes it. fresh, if given, is a boolean array (stations, bursts): a true entry starts that
    burst from zero state. Every station starts from zero state at sample 0. The result is a
    dict of int64 arrays, and its "final" entry holds each station's state after the last burst.
    """
    mpx = np.atleast_2d(np.asarray(mpx, dtype=np.int64))
    stations, samples = mpx.shape
    if samples % SAMPLES_PER_BURST:
        raise ValueError("sample count must be a multiple of 8")
    bursts = samples // SAMPLES_PER_BURST
    if not (0 <= kp <= 15 and 0 <= ki <= 15 and 0 <= threshold <= 0xFFFF):
        raise ValueError("kp and ki are 4-bit fields, threshold a 16-bit field")
    deemph75 = np.asarray(deemph75, dtype=bool)
    if deemph75.ndim == 1:
        deemph75 = deemph75[:, None]
    deemph75 = np.broadcast_to(deemph75, (stations, bursts))
    if fresh is None:
        fresh = np.zeros((stations, bursts), dtype=bool)
    fresh = np.asarray(fresh, dtype=bool).copy()
    if fresh.shape != (stations, bursts):
        raise ValueError("fresh must be shaped (stations, bursts)")
    fresh[:, 0] = True

    prop_shift = kp + PROP_SHIFT_BASE
    integ_shift = ki + INTEG_SHIFT_BASE
    phase_mask = (1 << PHASE_BITS) - 1

    # pilot loop, sample by sample
    phase = np.zeros(stations, dtype=np.int64)
    freq = np.zeros(stations, dtype=np.int64)
    amplitude = np.zeros(stations, dtype=np.int64)
    flag = np.zeros(stations, dtype=bool)
    burst_sum = np.zeros(stations, dtype=np.int64)
    seed = np.zeros((stations, samples), dtype=np.int64)
    demod = np.zeros((stations, samples), dtype=np.int64)
    present = np.zeros((stations, bursts), dtype=bool)
    level = np.zeros((stations, bursts), dtype=np.int64)
    trace_phase = np.zeros((stations, samples), dtype=np.int64) if trace else None

    for n in range(samples):
        burst, slot = divmod(n, SAMPLES_PER_BURST)
        x = mpx[:, n]
        if slot == 0:
            restart = fresh[:, burst]
            phase = np.where(restart, 0, phase)
            freq = np.where(restart, 0, freq)
            amplitude = np.where(restart, 0, amplitude)
            flag = np.where(restart, False, flag)
            present[:, burst] = flag

        seed[:, n] = seed_phase(phase)
        if trace:
            trace_phase[:, n] = phase
        table_phase = phase >> (PHASE_BITS - TABLE_PHASE_BITS)
        sin2 = sine(phase >> (PHASE_BITS - TABLE_PHASE_BITS - 1))
        cos1 = sine(table_phase + (1 << (TABLE_PHASE_BITS - 2)))
        sin1 = sine(table_phase)

        # L-R product
        demod[:, n] = _saturate(_round_shift(x * sin2, DEMOD_SHIFT), 16)

        # phase detector and loop filter
        error = x * cos1
        prop = _round_shift(error, prop_shift)
        integ = _round_shift(error, integ_shift)
        phase = (phase + PILOT_STEP + (freq >> FREQ_FRACTION) + prop) & phase_mask
        freq = _saturate(freq + integ, FREQ_BITS)

        # pilot amplitude, once per burst
        part = (x * sin1) >> AMPLITUDE_PRESHIFT
        burst_sum = part if slot == 0 else burst_sum + part
        if slot == SAMPLES_PER_BURST - 1:
            target = _round_shift(burst_sum, AMPLITUDE_SHIFT)
            amplitude = _saturate(amplitude + target - _round_shift(amplitude, AMPLITUDE_FRACTION),
                                  AMPLITUDE_BITS)
            level[:, burst] = amplitude
            flag = (amplitude >> AMPLITUDE_FRACTION) > threshold

    # decimator over three bursts; a restart drops the samples before it
    restart_burst = np.maximum.accumulate(np.where(fresh, np.arange(bursts)[None, :], 0), axis=1)
    first_sample = restart_burst * SAMPLES_PER_BURST
    sum_plus = np.zeros((stations, bursts), dtype=np.int64)
    sum_minus = np.zeros((stations, bursts), dtype=np.int64)
    newest = np.arange(bursts) * SAMPLES_PER_BURST + SAMPLES_PER_BURST - 1
    for k in range(DECIMATOR_LENGTH):
        index = newest - k
        valid = (index[None, :] >= first_sample) & (index[None, :] >= 0)
        safe = np.maximum(index, 0)
        sum_plus += np.where(valid, DECIMATOR_TAPS[k] * mpx[:, safe], 0)
        sum_minus += np.where(valid, DECIMATOR_TAPS[k] * demod[:, safe], 0)

    # matrix and de-emphasis, burst by burst
    gain = np.where(deemph75, DEEMPH_K75, DEEMPH_K50)
    left = np.zeros((stations, bursts), dtype=np.int64)
    right = np.zeros((stations, bursts), dtype=np.int64)
    state_left = np.zeros(stations, dtype=np.int64)
    state_right = np.zeros(stations, dtype=np.int64)
    for burst in range(bursts):
        restart = fresh[:, burst]
        state_left = np.where(restart, 0, state_left)
        state_right = np.where(restart, 0, state_right)
        plus = _round_shift(sum_plus[:, burst], DECIMATOR_SHIFT)
        minus = np.where(present[:, burst], _round_shift(sum_minus[:, burst], DECIMATOR_SHIFT), 0)
        audio_left = _saturate(plus + minus, 16)
        audio_right = _saturate(plus - minus, 16)
        state_left = state_left + gain[:, burst] * (audio_left - (state_left >> DEEMPH_FRACTION))
        state_right = state_right + gain[:, burst] * (audio_right - (state_right >> DEEMPH_FRACTION))
        left[:, burst] = _saturate(_round_shift(state_left, DEEMPH_FRACTION), 16)
        right[:, burst] = _saturate(_round_shift(state_right, DEEMPH_FRACTION), 16)

    result = {
        "left": left,
        "right": right,
        "pilot_present": present.astype(np.int64),
        "seed_phase": seed,
        "pilot_present_per_sample": np.repeat(present, SAMPLES_PER_BURST, axis=1).astype(np.int64),
        "pilot_amplitude": level,
        "final": {
            "phase": phase,
            "freq": freq,
            "amplitude": amplitude,
            "present": flag,
            "deemph_left": state_left,
            "deemph_right": state_right,
        },
    }
    if trace:
        result["phase"] = trace_phase
        result["demod"] = demod
    return result


def sine_sv():
    """Text of rtl/fmd_stereo_sine.sv."""
    index_bits = TABLE_PHASE_BITS - 2
    lines = [
        "// Quarter-wave sine table, generated by model/fmd_model/stereo.py (python3 -m fmd_model.stereo sine); do not edit",
        "module fmd_stereo_sine (",
        f"  input  logic [{index_bits - 1}:0] index,",
        "  output logic [8:0]  value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for i, value in enumerate(SINE_TABLE):
        lines.append(f"      {index_bits}'d{i}: value = 9'd{int(value)};")
    lines += ["    endcase", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def taps_sv():
    """Text of rtl/fmd_stereo_taps.sv."""
    lines = [
        "// Decimator taps, generated by model/fmd_model/stereo.py (python3 -m fmd_model.stereo taps); do not edit",
        "module fmd_stereo_taps (",
        "  input  logic [4:0]  index,",
        "  output logic [9:0]  value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for k, value in enumerate(DECIMATOR_TAPS):
        lines.append(f"      5'd{k}: value = 10'd{int(value)};")
    lines += ["      default: value = 10'd0;", "    endcase", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if sys.argv[1:] == ["sine"]:
        sys.stdout.write(sine_sv())
    elif sys.argv[1:] == ["taps"]:
        sys.stdout.write(taps_sv())
    else:
        sys.exit("usage: python3 -m fmd_model.stereo sine|taps")
