#!/usr/bin/env python3
"""Stimulus and expected outputs for the fmd_stereo unit bench, made with the model."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)
from fmd_model import stereo  # noqa: E402
from quality import station  # noqa: E402

STATIONS = 48


def station_mpx(index, samples, rng):
    kind = index % 8
    if kind == 0:
        return station(samples, rng, left=1.0, right=0.0)
    if kind == 1:
        return station(samples, rng, left=0.0, right=0.8, pilot_offset_hz=4.0)
    if kind == 2:
        return station(samples, rng, left=1.0, right=1.0, pilot=False)
    if kind == 3:
        # full-scale noise drives the products and the audio to their limits
        return rng.integers(-32768, 32768, size=samples)
    if kind == 4:
        corners = np.array([-32768, 32767, 0, -1])
        return corners[rng.integers(0, 4, size=samples)]
    if kind == 5:
        return np.zeros(samples, dtype=np.int64)
    if kind == 6:
        # overdeviated stereo, clipped at the MPX range
        return station(samples, rng, left=2.4, right=-2.0, pilot_offset_hz=-3.0)
    return station(samples, rng, left=0.5, right=0.3, rds=0.08, rds_quadrature=True)


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in np.asarray(values).reshape(-1):
            out.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bursts", type=int, default=300)
    parser.add_argument("--kp", type=int, default=stereo.DEFAULT_PILOT_KP)
    parser.add_argument("--ki", type=int, default=stereo.DEFAULT_PILOT_KI)
    parser.add_argument("--threshold", type=int, default=stereo.DEFAULT_PILOT_THRESHOLD)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    samples = 8 * args.bursts
    mpx = np.stack([station_mpx(s, samples, rng) for s in range(STATIONS)]).astype(np.int64)
    deemph75 = rng.integers(0, 2, STATIONS).astype(bool)

    # restarts at a few bursts
    fresh = np.zeros((STATIONS, args.bursts), dtype=bool)
    fresh[::5, 0] = True
    fresh[1::7, args.bursts // 2] = True
    fresh[2::3, args.bursts - 2] = True
    fresh[3::11, args.bursts // 3] = True

    result = stereo.decode(mpx, deemph75, args.kp, args.ki, args.threshold, fresh)
    audio = (result["left"] & 0xFFFF) << 16 | (result["right"] & 0xFFFF)
    if args.corrupt:
        audio[17, args.bursts // 2] ^= 1

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "mpx.hex"), mpx, 4)
    write_hex(os.path.join(args.out, "fresh.hex"), fresh, 1)
    write_hex(os.path.join(args.out, "deemph.hex"), deemph75, 1)
    write_hex(os.path.join(args.out, "audio.hex"), audio, 8)
    write_hex(os.path.join(args.out, "pilot.hex"), result["pilot_present"], 1)
    write_hex(os.path.join(args.out, "seed.hex"), result["seed_phase"], 4)
    present = result["pilot_present"]
    print(f"{args.out}: {STATIONS} stations x {args.bursts} bursts, "
          f"pilot present in {int(present.sum())} bursts, "
          f"on stereo stations from burst {int(np.argmax(present[0]))}")


if __name__ == "__main__":
    main()
