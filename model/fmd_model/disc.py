"""Bit-exact model of the discriminator (fmd_disc): one phase-locked loop per station.

Every value is an integer and every step matches the RTL bit for bit. Phase and
frequency share one scale, 2^32 = one cycle (of phase, or of phase per sample).
"""

import math
import sys

import numpy as np

DEFAULT_KP = 0
DEFAULT_KI = 8

SAMPLES_PER_BURST = 8

# quarter-wave table, sampled at the bin midpoints so that cos is the table read backwards
SINE_AMPLITUDE = 1023
SINE_TABLE = np.array(
    [int(math.floor(SINE_AMPLITUDE * math.sin(2 * math.pi * (i + 0.5) / 256) + 0.5)) for i in range(64)],
    dtype=np.int64,
)

# CORDIC angles in phase units of 2^-16 cycle
CORDIC_STEPS = 8
CORDIC_ANGLE = np.array(
    [int(math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5)) for i in range(CORDIC_STEPS)],
    dtype=np.int64,
)

# derotated vector is scaled down by this shift before the CORDIC
DEROTATE_SHIFT = 9

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1


def _signed(value, bits):
    value = value & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def _rotate_quadrant(z_re, z_im, quadrant):
    # z times exp(-j * quadrant * pi / 2)
    rot_re = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [z_re, z_im, -z_re], -z_im)
    rot_im = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [z_im, -z_re, -z_im], z_re)
    return rot_re, rot_im


def phase_error(phase, z_re, z_im):
    """Phase detector output e (signed 16-bit, 2^16 = one cycle) for NCO phase and input bins."""
    # -32768 is taken as -32767 so that every sign of the sample fits 16 bits
    z_re = np.maximum(z_re, -32767)
    z_im = np.maximum(z_im, -32767)
    index = (phase >> 24) & 0xFF
    quadrant = index >> 6
    fine = index & 0x3F
    sin_coarse = SINE_TABLE[fine]
    cos_coarse = SINE_TABLE[63 - fine]
    rot_re, rot_im = _rotate_quadrant(z_re, z_im, quadrant)

    # derotation
    w_re = (rot_re * cos_coarse + rot_im * sin_coarse) >> DEROTATE_SHIFT
    negative = w_re < 0
    x = np.where(negative, -w_re, w_re)
    y = np.where(negative,
                 (rot_re * sin_coarse - rot_im * cos_coarse) >> DEROTATE_SHIFT,
                 (rot_im * cos_coarse - rot_re * sin_coarse) >> DEROTATE_SHIFT)

    # angle start: half turn for the pre-rotation, minus the residual below the table step
    angle = np.where(negative, 1 << 15, 0) + 128 - ((phase >> 16) & 0xFF)

    # CORDIC vectoring
    for step in range(CORDIC_STEPS):
        up = y >= 0
        angle = angle + np.where(up, CORDIC_ANGLE[step], -CORDIC_ANGLE[step])
        if step < CORDIC_STEPS - 1:
            x_next = np.where(up, x + (y >> step), x - (y >> step))
            y = np.where(up, y - (x >> step), y + (x >> step))
            x = x_next

    return _signed(angle, 16)


def loop_step(phase, integ, z_re, z_im, kp, ki):
    """One sample through the loop. Returns (mpx, next phase, next integrator)."""
    error = phase_error(phase, z_re, z_im)
    integ_next = _signed(integ + (error << (16 - ki)), 32)
    freq = integ_next + (error << (16 - kp))
    phase_next = (phase + freq) & MASK32
    mpx = np.clip((freq + (1 << 15)) >> 16, -32768, 32767)
    return mpx, phase_next, integ_next


def demodulate(z_re, z_im, kp=DEFAULT_KP, ki=DEFAULT_KI, fresh=None, final=False):
    """MPX (stations, samples) from bins (stations, samples), samples in burst order.

    fresh, if given, is a boolean array (stations, bursts): a true entry starts that
    burst from zero state, as station_fresh does in the RTL. Every station starts from
    zero state at sample 0. With final, the loop state after the last sample comes back
    too, as (mpx, phase, integ).
    """
    z_re = np.asarray(z_re, dtype=np.int64)
    z_im = np.asarray(z_im, dtype=np.int64)
    if z_re.ndim == 1:
        z_re = z_re[np.newaxis, :]
        z_im = z_im[np.newaxis, :]
    stations, samples = z_re.shape
    if samples % SAMPLES_PER_BURST:
        raise ValueError("sample count must be a multiple of 8")
    if not (0 <= kp <= 15 and 0 <= ki <= 15):
        raise ValueError("kp and ki are 4-bit fields")
    if fresh is not None:
        fresh = np.asarray(fresh, dtype=bool)
        if fresh.shape != (stations, samples // SAMPLES_PER_BURST):
            raise ValueError("fresh must be shaped (stations, bursts)")

    phase = np.zeros(stations, dtype=np.int64)
    integ = np.zeros(stations, dtype=np.int64)
    mpx = np.zeros((stations, samples), dtype=np.int64)
    for n in range(samples):
        if fresh is not None and n % SAMPLES_PER_BURST == 0:
            restart = fresh[:, n // SAMPLES_PER_BURST]
            phase = np.where(restart, 0, phase)
            integ = np.where(restart, 0, integ)
        mpx[:, n], phase, integ = loop_step(phase, integ, z_re[:, n], z_im[:, n], kp, ki)
    if final:
        return mpx, phase, integ
    return mpx


def state_word(phase, integ):
    """u_loop0 word for a station: {integrator[31:0], phase[31:0]}."""
    return ((int(integ) & MASK32) << 32) | (int(phase) & MASK32)


def sine_table_sv():
    """Text of rtl/fmd_disc_sine.sv."""
    lines = [
        "// Quarter-wave sine table, generated by model/fmd_model/disc.py (python3 -m fmd_model.disc sine); do not edit",
        "module fmd_disc_sine (",
        "  input  logic [5:0]  index,",
        "  output logic [9:0]  value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for i, value in enumerate(SINE_TABLE):
        lines.append(f"      6'd{i}: value = 10'd{int(value)};")
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if sys.argv[1:] == ["sine"]:
        sys.stdout.write(sine_table_sv())
    else:
        sys.exit("usage: python3 -m fmd_model.disc sine")
