"""Bit-exact model of the channelizer: polyphase filter, 64-point transform and bin buffer reads.

Every value is an integer held in numpy int64, and every rounding is the RTL's, so the
path values, bins and group samples below match fmd_polyphase, fmd_xform and fmd_binbuf
bit for bit.
"""

import numpy as np

PATHS = 64
DECIMATION = 32
SAMPLE_RATE = 12.8e6

# prototype design
CUTOFF_HZ = 120e3
KAISER_BETA = 6.0
PEAK_TAP = 30000

# roundings
PATH_SHIFT = 10
KERNEL_SHIFT = 17
TWIDDLE_SHIFT = 14

C8_RE = np.array([round(16384 * np.cos(2 * np.pi * r / 8)) for r in range(8)], dtype=np.int64)
C8_IM = np.array([round(16384 * np.sin(2 * np.pi * r / 8)) for r in range(8)], dtype=np.int64)
TWIDDLE_RE = np.array([round(16384 * np.cos(2 * np.pi * r / 64)) for r in range(64)], dtype=np.int64)
TWIDDLE_IM = np.array([round(16384 * np.sin(2 * np.pi * r / 64)) for r in range(64)], dtype=np.int64)

BLOCKS = 8
STATIONS = 48
GROUP_STATIONS = 6


def rs(value, shift):
    """Round half up, then arithmetic shift right."""
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return np.clip(value, -32768, 32767)


def prototype(taps):
    """First half h[0..32*taps-1] of the symmetric low-pass prototype, 16-bit signed."""
    length = PATHS * taps
    n = np.arange(length) - (length - 1) / 2
    h = np.sinc(2 * CUTOFF_HZ / SAMPLE_RATE * n) * np.kaiser(length, KAISER_BETA)
    h = np.round(h / h.max() * PEAK_TAP).astype(np.int64)
    return h[: length // 2].copy()


def full_prototype(coef_half):
    half = np.asarray(coef_half, dtype=np.int64)
    return np.concatenate([half, half[::-1]])


def response_db(coef_half, freqs_hz):
    """Magnitude response of the full prototype in dB relative to its DC gain."""
    h = full_prototype(coef_half).astype(float)
    n = np.arange(len(h))
    resp = np.abs(np.exp(-2j * np.pi * np.outer(freqs_hz, n) / SAMPLE_RATE) @ h)
    return 20 * np.log10(resp / h.sum())


def quality(coef_half):
    """Passband ripple over +-80 kHz, and worst attenuation from 200 kHz and from 320 kHz up to fs/2."""
    pass_db = response_db(coef_half, np.linspace(0, 80e3, 161))
    adjacent_db = response_db(coef_half, np.linspace(200e3, 6.4e6, 12401))
    alias_db = response_db(coef_half, np.linspace(320e3, 6.4e6, 12161))
    return {
        "ripple_db": float(pass_db.max() - pass_db.min()),
        "adjacent_db": float(-adjacent_db.max()),
        "alias_db": float(-alias_db.max()),
        "dc_gain": int(full_prototype(coef_half).sum()),
    }


def path_outputs(x_re, x_im, coef_half, taps):
    """Path values v_m[p], shaped (frames, 64), for complete frames of 32 samples."""
    h = full_prototype(coef_half)
    length = PATHS * taps
    assert len(h) == length
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    frames = len(x_re) // DECIMATION

    # zero history ahead of sample 0
    pad = np.zeros(length, dtype=np.int64)
    xr = np.concatenate([pad, x_re[: frames * DECIMATION]])
    xi = np.concatenate([pad, x_im[: frames * DECIMATION]])

    v_re = np.zeros((frames, PATHS), dtype=np.int64)
    v_im = np.zeros((frames, PATHS), dtype=np.int64)
    delay = np.arange(length)
    for m in range(frames):
        newest = DECIMATION * m + DECIMATION - 1 + length
        window_re = xr[newest - delay]
        window_im = xi[newest - delay]
        acc_re = (h * window_re).reshape(taps, PATHS).sum(axis=0)
        acc_im = (h * window_im).reshape(taps, PATHS).sum(axis=0)
        v_re[m] = rs(acc_re, PATH_SHIFT)
        v_im[m] = rs(acc_im, PATH_SHIFT)
    return v_re, v_im


def _kernel(a_re, a_im, shift):
    """Eight-point kernel along the last axis with C8 weights, rounded once."""
    index = np.arange(8)
    r = np.outer(index, index) % 8
    w_re = C8_RE[r]
    w_im = C8_IM[r]
    out_re = a_re @ w_re - a_im @ w_im
    out_im = a_re @ w_im + a_im @ w_re
    return rs(out_re, shift), rs(out_im, shift)


def transform(v_re, v_im, first_frame=0):
    """Bins Y_m[k], shaped (frames, 64), from path values, with the shift by 32 on odd frames."""
    v_re = np.asarray(v_re, dtype=np.int64)
    v_im = np.asarray(v_im, dtype=np.int64)
    frames = v_re.shape[0]
    bins_re = np.zeros((frames, PATHS), dtype=np.int64)
    bins_im = np.zeros((frames, PATHS), dtype=np.int64)
    q0 = np.arange(8)
    twiddle_index = np.outer(q0, q0)
    for row in range(frames):
        m = first_frame + row
        shift = 32 * (m % 2)
        u_re = np.roll(v_re[row], -shift)
        u_im = np.roll(v_im[row], -shift)

        # pass 1 over q1 for each q0, u[8*q1 + q0]
        z_re, z_im = _kernel(u_re.reshape(8, 8).T, u_im.reshape(8, 8).T, KERNEL_SHIFT)

        # twiddle by T[q0*k0]
        t_re = TWIDDLE_RE[twiddle_index]
        t_im = TWIDDLE_IM[twiddle_index]
        zt_re = rs(z_re * t_re - z_im * t_im, TWIDDLE_SHIFT)
        zt_im = rs(z_re * t_im + z_im * t_re, TWIDDLE_SHIFT)

        # pass 2 over q0 for each k0, bin k0 + 8*k1
        y_re, y_im = _kernel(zt_re.T, zt_im.T, KERNEL_SHIFT)
        bins_re[row] = sat16(y_re).T.reshape(PATHS)
        bins_im[row] = sat16(y_im).T.reshape(PATHS)
    return bins_re, bins_im


def channelize(x_re, x_im, coef_half, taps):
    """Bins for every complete frame of 32 samples, shaped (frames, 64)."""
    v_re, v_im = path_outputs(x_re, x_im, coef_half, taps)
    return transform(v_re, v_im)


def group_samples(bins_re, bins_im, station_bin, frame):
    """Samples that the discriminator reads for the group run after `frame`.

    Returns (stations, re, im) with re and im shaped (6, 8) by slot and age. Age a holds
    the bin of frame - 7 + a, and frames before 0 read zero. station_bin is the table
    in force two cycles after the frame's block_done.
    """
    group = frame % BLOCKS
    stations = [GROUP_STATIONS * group + slot for slot in range(GROUP_STATIONS)]
    re = np.zeros((GROUP_STATIONS, BLOCKS), dtype=np.int64)
    im = np.zeros((GROUP_STATIONS, BLOCKS), dtype=np.int64)
    for slot, station in enumerate(stations):
        k = station_bin[station]
        for age in range(BLOCKS):
            source = frame - (BLOCKS - 1) + age
            if source >= 0:
                re[slot, age] = bins_re[source, k]
                im[slot, age] = bins_im[source, k]
    return stations, re, im
