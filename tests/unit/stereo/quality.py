#!/usr/bin/env python3
"""Stereo decoder model on synthetic MPX: separation, audio SNR and pilot detection at 1 kHz."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from fmd_model import stereo  # noqa: E402

LSB_HZ = 400_000.0 / 65536
DEVIATION = 75_000.0
AUDIO_RATE = 50_000.0
TONE_HZ = 1000.0


def rds_subcarrier(samples, rng, carrier):
    # biphase symbols at 1187.5 bit/s, one half-sine per half bit
    t = np.arange(samples) / stereo.SAMPLE_RATE
    bits = rng.integers(0, 2, int(samples / stereo.SAMPLE_RATE * 1187.5) + 2) * 2 - 1
    position = t * 1187.5
    bit = bits[position.astype(int)]
    half = np.where((position % 1.0) < 0.5, 1.0, -1.0)
    shape = np.abs(np.sin(2 * np.pi * position))
    return bit * half * shape * carrier


def station(samples, rng, left, right, pilot=True, pilot_offset_hz=0.0, rds=0.04, rds_quadrature=False):
    """MPX in LSB for tone amplitudes left and right (fractions of full deviation)."""
    t = np.arange(samples) / stereo.SAMPLE_RATE
    pilot_phase = 2 * np.pi * (stereo.PILOT_HZ + pilot_offset_hz) * t + rng.uniform(0, 2 * np.pi)
    tone = np.sin(2 * np.pi * TONE_HZ * t)
    audio_left = left * tone
    audio_right = right * tone
    if pilot:
        mpx = 0.9 * (0.5 * (audio_left + audio_right) + 0.5 * (audio_left - audio_right) * np.sin(2 * pilot_phase))
        mpx = mpx + 0.09 * np.sin(pilot_phase)
        carrier = np.cos(3 * pilot_phase) if rds_quadrature else np.sin(3 * pilot_phase)
    else:
        mpx = 0.5 * (audio_left + audio_right)
        carrier = np.sin(2 * np.pi * 57_004.0 * t)
    mpx = mpx + rds * rds_subcarrier(samples, rng, carrier)
    return np.clip(np.round(mpx * DEVIATION / LSB_HZ), -32768, 32767).astype(np.int64)


def tone_and_noise(audio):
    """Amplitude of the 1 kHz tone, and the rest of the 0..15 kHz band as SNR in dB."""
    n = np.arange(len(audio))
    basis = np.stack([np.sin(2 * np.pi * TONE_HZ * n / AUDIO_RATE),
                      np.cos(2 * np.pi * TONE_HZ * n / AUDIO_RATE),
                      np.ones(len(audio))], axis=1)
    fit = np.linalg.lstsq(basis, audio.astype(float), rcond=None)[0]
    amplitude = float(np.hypot(fit[0], fit[1]))
    residual = audio - basis @ fit
    spectrum = np.fft.rfft(residual)
    freq = np.fft.rfftfreq(len(residual), 1 / AUDIO_RATE)
    spectrum[(freq < 20.0) | (freq > 15_000.0)] = 0
    noise = np.fft.irfft(spectrum, len(residual))
    noise_rms = float(np.sqrt(np.mean(noise ** 2)))
    return amplitude, 20 * np.log10(amplitude / np.sqrt(2) / max(noise_rms, 1e-9))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seconds", type=float, default=0.5)
    parser.add_argument("--settle", type=float, default=0.25, help="seconds skipped before measuring")
    parser.add_argument("--corrupt", action="store_true",
                        help="send the stereo cases without pilot and the mono ones with it; every case must fail")
    args = parser.parse_args()

    samples = int(args.seconds * stereo.SAMPLE_RATE) // 8 * 8
    rng = np.random.default_rng(7)
    cases = [
        ("left only, 50 us", dict(left=1.0, right=0.0), False),
        ("right only, 50 us", dict(left=0.0, right=1.0), False),
        ("left only, 75 us, pilot +4 Hz", dict(left=1.0, right=0.0, pilot_offset_hz=4.0), True),
        ("left only, RDS in quadrature", dict(left=1.0, right=0.0, rds_quadrature=True), False),
        ("mono, no pilot, 50 us", dict(left=1.0, right=1.0, pilot=False), False),
        ("mono, no pilot, 75 us", dict(left=1.0, right=1.0, pilot=False), True),
    ]
    sent = [dict(kwargs, pilot=not kwargs.get("pilot", True)) if args.corrupt else kwargs for _, kwargs, _ in cases]
    mpx = np.stack([station(samples, rng, **kwargs) for kwargs in sent])
    deemph75 = np.array([d for _, _, d in cases])
    result = stereo.decode(mpx, deemph75)

    settle = int(args.settle * AUDIO_RATE)
    failures = []
    print(f"{'case':34s} {'pilot':>5s} {'lock ms':>8s} {'left':>7s} {'right':>7s} {'sep dB':>7s} {'SNR dB':>7s}")
    for row, (name, kwargs, _) in enumerate(cases):
        flags = result["pilot_present"][row]
        locked = np.flatnonzero(flags)
        lock_ms = locked[0] / AUDIO_RATE * 1e3 if locked.size else float("nan")
        left_amp, left_snr = tone_and_noise(result["left"][row, settle:])
        right_amp, right_snr = tone_and_noise(result["right"][row, settle:])
        wanted, other, snr = (left_amp, right_amp, left_snr) if kwargs["left"] else (right_amp, left_amp, right_snr)
        separation = 20 * np.log10(wanted / max(other, 1e-9))
        steady = int(flags[settle:].min()), int(flags[settle:].max())
        print(f"{name:34s} {steady[1]:5d} {lock_ms:8.1f} {left_amp:7.0f} {right_amp:7.0f} {separation:7.1f} {snr:7.1f}")

        if kwargs.get("pilot", True):
            if steady != (1, 1):
                failures.append(f"{name}: pilot not detected after {args.settle} s")
            if kwargs["right"] == 0.0 and separation < 40.0:
                failures.append(f"{name}: separation {separation:.1f} dB below 40 dB")
            if kwargs["left"] == 0.0 and separation < 40.0:
                failures.append(f"{name}: separation {separation:.1f} dB below 40 dB")
        else:
            if flags.max() != 0:
                failures.append(f"{name}: pilot flagged on a mono signal")
            if not 8000 <= left_amp <= 30000:
                failures.append(f"{name}: mono level {left_amp:.0f} outside 8000..30000")
        if snr < 40.0:
            failures.append(f"{name}: SNR {snr:.1f} dB below 40 dB")

    for line in failures:
        print("FAIL", line)
    print("PASS" if not failures else f"FAIL {len(failures)} check(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
