#!/usr/bin/env python3
"""MPX quality of the discriminator model on synthetic FM stations."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from fmd_model import disc  # noqa: E402

SAMPLE_RATE = 400e3
MPX_SCALE = 65536 / SAMPLE_RATE

# (name, amplitude, carrier offset in Hz, [(tone Hz, deviation Hz)])
CASES = [
    ("tone 1 kHz, 75 kHz deviation", 3000, 0.0, [(1000.0, 75e3)]),
    ("tone 15 kHz, 75 kHz deviation", 3000, 0.0, [(15000.0, 75e3)]),
    ("stereo multiplex", 3000, 0.0,
     [(1000.0, 30e3), (19000.0, 6.75e3), (37000.0, 15e3), (39000.0, 15e3), (57000.0, 3e3)]),
    ("stereo multiplex, weak (300)", 300, 0.0,
     [(1000.0, 30e3), (19000.0, 6.75e3), (37000.0, 15e3), (39000.0, 15e3), (57000.0, 3e3)]),
    ("stereo multiplex, strong (20000)", 20000, 0.0,
     [(1000.0, 30e3), (19000.0, 6.75e3), (37000.0, 15e3), (39000.0, 15e3), (57000.0, 3e3)]),
    ("tone 1 kHz, carrier 20 kHz off", 3000, 20e3, [(1000.0, 75e3)]),
]


def make_station(amplitude, offset, tones, samples, rng):
    n = np.arange(samples)
    freq = np.full(samples, offset)
    for tone, deviation in tones:
        freq = freq + deviation * np.cos(2 * np.pi * tone * n / SAMPLE_RATE + rng.uniform(0, 2 * np.pi))
    theta = 2 * np.pi * np.cumsum(freq) / SAMPLE_RATE + rng.uniform(0, 2 * np.pi)
    z_re = np.clip(np.round(amplitude * np.cos(theta)), -32768, 32767).astype(np.int64)
    z_im = np.clip(np.round(amplitude * np.sin(theta)), -32768, 32767).astype(np.int64)
    return z_re, z_im


def measure(mpx, offset, tones, settle):
    # least-squares fit of DC and every tone, residual is the noise
    y = mpx[settle:].astype(float)
    n = np.arange(settle, settle + len(y))
    columns = [np.ones(len(y))]
    for tone, _ in tones:
        columns += [np.cos(2 * np.pi * tone * n / SAMPLE_RATE), np.sin(2 * np.pi * tone * n / SAMPLE_RATE)]
    basis = np.array(columns).T
    coef, *_ = np.linalg.lstsq(basis, y, rcond=None)
    fit = basis @ coef
    residual = y - fit
    signal = fit - coef[0]
    snr_total = 10 * np.log10(np.mean(signal ** 2) / np.mean(residual ** 2))

    # noise in the audio band and in the multiplex band
    spectrum = np.abs(np.fft.rfft(residual * np.hanning(len(residual)))) ** 2
    freqs = np.fft.rfftfreq(len(residual), 1 / SAMPLE_RATE)
    total = spectrum.sum()
    share_audio = spectrum[freqs <= 15e3].sum() / total
    share_mpx = spectrum[freqs <= 60e3].sum() / total
    snr_audio = snr_total - 10 * np.log10(share_audio)
    snr_mpx = snr_total - 10 * np.log10(share_mpx)

    first = tones[0]
    measured = np.hypot(coef[1], coef[2])
    gain = measured / (first[1] * MPX_SCALE)
    dc_error = coef[0] - offset * MPX_SCALE
    return snr_total, snr_mpx, snr_audio, gain, dc_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kp", type=int, default=disc.DEFAULT_KP)
    parser.add_argument("--ki", type=int, default=disc.DEFAULT_KI)
    parser.add_argument("--bursts", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    samples = 8 * args.bursts
    stations = [make_station(a, o, t, samples, rng) for _, a, o, t in CASES]
    z_re = np.array([s[0] for s in stations])
    z_im = np.array([s[1] for s in stations])
    mpx = disc.demodulate(z_re, z_im, args.kp, args.ki)

    print(f"kp {args.kp}, ki {args.ki}, {samples} samples a station, seed {args.seed}")
    print(f"{'case':36s} {'SNR full':>9s} {'0-60 kHz':>9s} {'0-15 kHz':>9s} {'gain':>7s} {'DC err':>7s}")
    for (name, _, offset, tones), row in zip(CASES, mpx):
        snr_total, snr_mpx, snr_audio, gain, dc_error = measure(row, offset, tones, samples // 8)
        print(f"{name:36s} {snr_total:8.1f}  {snr_mpx:8.1f}  {snr_audio:8.1f}  {gain:7.4f} {dc_error:7.1f}")


if __name__ == "__main__":
    main()
