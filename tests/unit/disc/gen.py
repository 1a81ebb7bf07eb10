#!/usr/bin/env python3
"""Stimulus and expected MPX for the fmd_disc unit bench, made with the model."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)
from fmd_model import disc  # noqa: E402
from quality import make_station  # noqa: E402

STATIONS = 48
MULTIPLEX = [(1000.0, 30e3), (19000.0, 6.75e3), (37000.0, 15e3), (39000.0, 15e3), (57000.0, 3e3)]


def station_bins(station, samples, rng):
    kind = station % 8
    if kind == 0:
        return make_station(3000, 0.0, MULTIPLEX, samples, rng)
    if kind == 1:
        return make_station(300, 25e3, [(1000.0, 75e3)], samples, rng)
    if kind == 2:
        return make_station(20000, -40e3, [(15000.0, 75e3)], samples, rng)
    if kind == 3:
        # full-scale noise, which drives the loop and the MPX to their limits
        return rng.integers(-32768, 32768, size=(2, samples))
    if kind == 4:
        # corners of the 16-bit range
        corners = np.array([-32768, 32767, 0, -1])
        return corners[rng.integers(0, 4, size=(2, samples))]
    if kind == 5:
        return np.zeros((2, samples), dtype=np.int64)
    if kind == 6:
        return make_station(1000, 120e3, [(5000.0, 90e3)], samples, rng)
    return make_station(8000, -5e3, MULTIPLEX, samples, rng)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bursts", type=int, default=10)
    parser.add_argument("--kp", type=int, default=disc.DEFAULT_KP)
    parser.add_argument("--ki", type=int, default=disc.DEFAULT_KI)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--group0", type=int, default=0, help="group of the first frame")
    parser.add_argument("--clear-frame", type=int, default=-1,
                        help="frame in whose group the bench runs a clear sequence")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    samples = 8 * args.bursts
    z_re = np.zeros((STATIONS, samples), dtype=np.int64)
    z_im = np.zeros((STATIONS, samples), dtype=np.int64)
    for station in range(STATIONS):
        z_re[station], z_im[station] = station_bins(station, samples, rng)

    # restarts at a few bursts, the first burst included
    fresh = np.zeros((STATIONS, args.bursts), dtype=bool)
    fresh[::5, 0] = True
    fresh[1::7, args.bursts // 2] = True
    fresh[2::3, args.bursts - 1] = True

    # After a clear every station's next burst starts from zero state, read from the
    # cleared u_loop0 and not through station_fresh, so only the model is told.
    restart = fresh.copy()
    if args.clear_frame >= 0:
        for station in range(STATIONS):
            first_frame = (station // 6 - args.group0) % 8
            runs = max(0, (args.clear_frame - first_frame) // 8 + 1)
            if runs < args.bursts:
                restart[station, runs] = True

    mpx = disc.demodulate(z_re, z_im, args.kp, args.ki, restart)
    if args.corrupt:
        mpx[17, 3 * 8 + 5] ^= 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "bins.hex"), "w") as out:
        for word in ((z_re & 0xFFFF) << 16 | (z_im & 0xFFFF)).reshape(-1):
            out.write(f"{int(word):08x}\n")
    with open(os.path.join(args.out, "mpx.hex"), "w") as out:
        for word in (mpx & 0xFFFF).reshape(-1):
            out.write(f"{int(word):04x}\n")
    with open(os.path.join(args.out, "fresh.hex"), "w") as out:
        for flag in fresh.reshape(-1):
            out.write(f"{int(flag)}\n")


if __name__ == "__main__":
    main()
