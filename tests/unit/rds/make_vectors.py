#!/usr/bin/env python3
"""Stimulus and expected results of the fmd_rds unit bench, from the model."""

import argparse
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from fmd_model import rds  # noqa: E402

STATIONS = (0, 47, 21, 5)
BURSTS = 6000
BURST_CYCLES = 54
SAMPLE_CYCLES = 6
JITTER = 6
FRESH_STATION = 3
FRESH_BURST = 2000
PILOT_GAP = (2500, 3500)


def station_signals(rng, bursts):
    samples = bursts * rds.BURST
    seconds = samples / rds.MPX_HZ + 0.001
    cases = [("mono", 2000.0, 5.0), ("stereo", 2000.0, 0.0), ("stereo", 1500.0, 0.0), ("mono", 3000.0, -6.0)]
    mpx = np.zeros((len(cases), samples), dtype=np.int64)
    seed = np.zeros((len(cases), samples), dtype=np.int64)
    present = np.zeros((len(cases), samples), dtype=bool)
    for row, (kind, level, offset) in enumerate(cases):
        signal = rds.test_signal(kind, seconds, rng, rds_hz=level, offset_hz=offset)
        mpx[row] = signal[0][:samples]
        seed[row] = signal[1][:samples]
        present[row] = signal[2][:samples]
    present[2, PILOT_GAP[0] * rds.BURST:PILOT_GAP[1] * rds.BURST] = False
    return mpx, seed, present


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--bursts", type=int, default=BURSTS, help="bursts per station")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected block word")
    args = parser.parse_args()
    bursts = args.bursts

    rng = np.random.default_rng(2024)
    mpx, seed, present = station_signals(rng, bursts)
    fresh = np.zeros((len(STATIONS), bursts), dtype=bool)
    fresh[FRESH_STATION, FRESH_BURST] = True
    blocks, sync = rds.decode(mpx, seed, present, rds.DEFAULT_COSTAS, rds.DEFAULT_TIMING, fresh)
    block_at = [{burst: (offset, word) for burst, offset, word in station} for station in blocks]

    # bursts in time: stations in turn, as the group schedule does
    order = []
    for burst in range(bursts):
        for row in range(len(STATIONS)):
            order.append((row, burst))

    os.makedirs(args.out, exist_ok=True)
    corrupted = False
    previous_time = -SAMPLE_CYCLES
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stimulus, \
         open(os.path.join(args.out, "expected.hex"), "w") as expected:
        for position, (row, burst) in enumerate(order):
            start = position * BURST_CYCLES + int(rng.integers(0, JITTER + 1))
            for sample in range(rds.BURST):
                index = burst * rds.BURST + sample
                time = start + sample * SAMPLE_CYCLES
                gap = time - previous_time
                previous_time = time
                word = (gap << 42) | (int(fresh[row, burst]) << 41) | (int(sample == 7) << 40) \
                    | (int(sample == 0) << 39) | (int(present[row, index]) << 38) \
                    | (STATIONS[row] << 32) | ((int(seed[row, index]) & 0xFFFF) << 16) \
                    | (int(mpx[row, index]) & 0xFFFF)
                stimulus.write(f"{word:012x}\n")
            offset, block = block_at[row].get(burst, (0, 0))
            valid = burst in block_at[row]
            if valid and args.corrupt and not corrupted:
                block ^= 1
                corrupted = True
            word = (int(sync[row, burst]) << 26) | (int(valid) << 25) | (offset << 22) \
                | (STATIONS[row] << 16) | block
            expected.write(f"{word:07x}\n")

    print(f"bursts {len(order)}")
    for row, station in enumerate(STATIONS):
        first = blocks[row][0][0] if blocks[row] else None
        print(f"station {station}: {len(blocks[row])} blocks, first at burst {first}, "
              f"sync held in {int(sync[row].sum())} bursts")


if __name__ == "__main__":
    main()
