"""Audio, pilot and RDS figures of the model chain on a long workload band."""

import argparse
import os
import subprocess
import sys
import time

# pin the math libraries to one thread before numpy loads them
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

from . import channelizer, stimulus, top  # noqa: E402

AUDIO_RATE = 50_000.0
NOISE_BAND = (20.0, 15_000.0)
FRAME_TIME = top.FRAME_SAMPLES / stimulus.SAMPLE_RATE


def tone_fit(x, freqs):
    """Least-squares amplitudes of the given tones (plus DC); returns amplitudes and residual."""
    t = np.arange(len(x)) / AUDIO_RATE
    columns = [np.ones_like(t)]
    for f in freqs:
        columns += [np.cos(2 * np.pi * f * t), np.sin(2 * np.pi * f * t)]
    basis = np.stack(columns, axis=1)
    coef, *_ = np.linalg.lstsq(basis, x, rcond=None)
    amplitudes = [float(np.hypot(coef[1 + 2 * i], coef[2 + 2 * i])) for i in range(len(freqs))]
    return amplitudes, x - basis @ coef


def band_power(residual):
    spectrum = np.fft.rfft(residual)
    f = np.fft.rfftfreq(len(residual), 1 / AUDIO_RATE)
    keep = (f >= NOISE_BAND[0]) & (f <= NOISE_BAND[1])
    # Parseval for a real signal from its half spectrum
    return 2 * np.sum(np.abs(spectrum[keep]) ** 2) / len(residual) ** 2


def db(ratio):
    return float(10 * np.log10(ratio)) if ratio > 0 else float("inf")


def audio_figures(station, left, right, settle_bursts):
    """SNR of the 1 kHz left tone (noise and distortion in 20 Hz .. 15 kHz) and separation."""
    x_left = left[settle_bursts:].astype(float)
    x_right = right[settle_bursts:].astype(float)
    freqs = [station.left_hz] if not station.stereo else [station.left_hz, station.right_hz]
    left_amp, left_residual = tone_fit(x_left, freqs)
    right_amp, _ = tone_fit(x_right, freqs)
    figures = {
        "left_tone": left_amp[0],
        "snr_db": db(left_amp[0] ** 2 / 2 / band_power(left_residual)),
        "full_scale": left_amp[0] / station.audio_level,
    }
    if station.stereo:
        figures["separation_left_db"] = db((left_amp[0] / right_amp[0]) ** 2)
        figures["separation_right_db"] = db((right_amp[1] / left_amp[1]) ** 2)
    return figures


def pilot_figures(expected, flags, settle_bursts):
    """Fraction of bursts after settling whose flag is right, and when it last went wrong."""
    right = flags == expected
    wrong = np.flatnonzero(~right)
    last_wrong = int(wrong[-1]) + 1 if len(wrong) else 0
    return {
        "pilot_correct": float(np.mean(right[settle_bursts:])),
        "pilot_settled_ms": last_wrong * top.GROUPS * FRAME_TIME * 1e3,
    }


def rds_figures(station_index, sent, blocks, sync, duration):
    """Decoded blocks matched against the blocks sent.

    A decoded block is right when its offset and word equal a block sent whose end lies within
    two blocks before, or one bit after, the burst that reported it (the bit clock phase of the
    stimulus puts the nominal block end up to half a bit after the last symbol's centre).
    """
    end = sent["end_time"]
    bit = 1 / 1187.5
    complete = (end > 0) & (end <= duration)
    matched = set()
    wrong = 0
    for burst, offset, word in blocks:
        reported = (top.burst_frame(station_index, burst) + 1) * FRAME_TIME
        window = np.flatnonzero((end >= reported - 52 * bit) & (end <= reported + bit))
        hit = [k for k in window[::-1] if sent["offset"][k] == offset and sent["word"][k] == word]
        if hit:
            matched.add(int(hit[0]))
        else:
            wrong += 1
    first = min((b for b, _, _ in blocks), default=None)
    first_ms = None if first is None else (top.burst_frame(station_index, first) + 1) * FRAME_TIME * 1e3
    after_first = complete & (end >= (first_ms or 0) / 1e3) if first is not None else complete & False
    return {
        "rds_sent": int(np.count_nonzero(complete)),
        "rds_right": len(matched),
        "rds_wrong": wrong,
        "rds_sent_after_first": int(np.count_nonzero(after_first)),
        "rds_first_ms": first_ms,
        "rds_sync_end": bool(sync[-1]) if len(sync) else False,
    }


def measure(seconds, seed, taps, settle, log=print):
    stations, table = stimulus.workload()
    frames = int(round(seconds / FRAME_TIME)) // top.GROUPS * top.GROUPS
    samples = frames * top.FRAME_SAMPLES
    duration = samples / stimulus.SAMPLE_RATE

    start = time.time()
    band = stimulus.band(stations, samples, seed=seed)
    peak = int(max(np.max(np.abs(band.fe_re)), np.max(np.abs(band.fe_im))))
    log(f"band: {samples} samples, peak {peak} LSB, {band.clipped} saturated values, {time.time() - start:.1f} s")

    start = time.time()
    coef_half = channelizer.prototype(taps)
    bins_re, bins_im = channelizer.channelize(band.fe_re, band.fe_im, coef_half, taps)
    log(f"channelizer: {bins_re.shape[0]} frames, {time.time() - start:.1f} s")

    start = time.time()
    chain = top.demodulate(bins_re, bins_im, table)
    log(f"demodulators: {time.time() - start:.1f} s")

    settle_bursts = int(round(settle / (top.GROUPS * FRAME_TIME)))
    rows = []
    for s, station in enumerate(stations):
        done = top.bursts_done(s, frames)
        row = {"slot": s, "bin": station.bin, "kind": kind_of(station)}
        row.update(audio_figures(station, chain["left"][s, :done], chain["right"][s, :done], settle_bursts))
        row.update(pilot_figures(station.stereo, chain["pilot_bursts"][s, :done], settle_bursts))
        blocks = [b for b in chain["blocks"][s] if b[0] < done]
        row.update(rds_figures(s, band.rds[s], blocks, chain["sync_bursts"][s, :done], duration))
        rows.append(row)
    return {"rows": rows, "clipped": band.clipped, "peak": peak, "duration": duration, "frames": frames}


def kind_of(station):
    if not station.stereo:
        return "mono"
    if station.rds_carrier == "quadrature":
        return "quadrature"
    return "normal"


def summary(rows, kind):
    picked = [row for row in rows if row["kind"] == kind]
    result = {"stations": len(picked)}
    for key in ("snr_db", "separation_left_db", "separation_right_db", "pilot_correct", "full_scale"):
        values = [row[key] for row in picked if key in row]
        if values:
            result[key] = (min(values), float(np.median(values)))
    result["pilot_settled_ms"] = max(row["pilot_settled_ms"] for row in picked)
    result["rds_sent"] = sum(row["rds_sent"] for row in picked)
    result["rds_right"] = sum(row["rds_right"] for row in picked)
    result["rds_wrong"] = sum(row["rds_wrong"] for row in picked)
    result["rds_sent_after_first"] = sum(row["rds_sent_after_first"] for row in picked)
    result["rds_silent"] = sum(1 for row in picked if row["rds_right"] == 0)
    result["rds_sync_end"] = sum(1 for row in picked if row["rds_sync_end"])
    firsts = [row["rds_first_ms"] for row in picked if row["rds_first_ms"] is not None]
    result["rds_first_ms"] = max(firsts) if firsts else None
    return result


def source_state():
    here = os.path.dirname(os.path.abspath(__file__))
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=here, check=True,
                                capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--", ".."], cwd=here, check=True,
                               capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown, not in a git work tree"
    return commit + (" with local changes in the model" if dirty else "")


def report(result, command):
    lines = [f"command: {command}", f"commit: {source_state()}",
             f"band: {result['duration'] * 1e3:.1f} ms, {result['frames']} frames, "
             f"peak {result['peak']} LSB, {result['clipped']} saturated I/Q values", ""]
    header = f"{'class':<11}{'n':>3}{'SNR min/med':>15}{'sep L min/med':>15}{'sep R min/med':>15}" \
             f"{'pilot ok':>10}{'settle ms':>10}{'RDS right/sent':>16}{'wrong':>6}{'silent':>7}{'sync':>5}{'first ms':>9}"
    lines.append(header)
    for kind in ("normal", "mono", "quadrature"):
        s = summary(result["rows"], kind)

        def pair(key):
            return f"{s[key][0]:.1f}/{s[key][1]:.1f}" if key in s else "-"

        pilot = f"{s['pilot_correct'][0]:.3f}" if "pilot_correct" in s else "-"
        first = f"{s['rds_first_ms']:.0f}" if s["rds_first_ms"] is not None else "-"
        lines.append(f"{kind:<11}{s['stations']:>3}{pair('snr_db'):>15}{pair('separation_left_db'):>15}"
                     f"{pair('separation_right_db'):>15}{pilot:>10}{s['pilot_settled_ms']:>10.1f}"
                     f"{s['rds_right']:>8}/{s['rds_sent']:<7}{s['rds_wrong']:>6}{s['rds_silent']:>7}"
                     f"{s['rds_sync_end']:>5}{first:>9}")
    lines.append("")
    lines.append(f"{'slot':>4}{'bin':>4} {'kind':<11}{'tone':>7}{'SNR':>7}{'sepL':>7}{'sepR':>7}"
                 f"{'pilot':>7}{'RDS':>9}{'wrong':>6}")
    for row in result["rows"]:
        sep_l = f"{row['separation_left_db']:.1f}" if "separation_left_db" in row else "-"
        sep_r = f"{row['separation_right_db']:.1f}" if "separation_right_db" in row else "-"
        lines.append(f"{row['slot']:>4}{row['bin']:>4} {row['kind']:<11}{row['left_tone']:>7.0f}"
                     f"{row['snr_db']:>7.1f}{sep_l:>7}{sep_r:>7}{row['pilot_correct']:>7.3f}"
                     f"{row['rds_right']:>4}/{row['rds_sent']:<4}{row['rds_wrong']:>6}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seconds", type=float, default=0.6)
    parser.add_argument("--settle", type=float, default=0.1, help="seconds left out of the audio and pilot figures")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args()

    command = "python3 -m fmd_model.quality " + " ".join(sys.argv[1:])
    result = measure(args.seconds, args.seed, args.taps, args.settle,
                     log=lambda text: print(text, file=sys.stderr, flush=True))
    text = report(result, command.strip())
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
