#!/usr/bin/env python3
"""RDS model on its own test signals: blocks decoded against blocks sent.

Cases: a mono station with RDS 5 Hz off 57 kHz and no pilot, a stereo
station with RDS in quadrature to the tripled pilot, fed once with an ideal
seed phase and once with the stereo model's seed phase and pilot flags, and
a stereo station whose L-R tone at 15 kHz puts a sideband 4 kHz from the
RDS carrier.
Fails unless every case decodes at least MIN_SHARE of the blocks sent and
no block that was not sent.
"""

import argparse
import os
import sys
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from fmd_model import rds, stereo  # noqa: E402

MIN_SHARE = 0.8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seconds", type=float, default=1.2)
    parser.add_argument("--rds-hz", type=float, default=2000.0, help="RDS deviation")
    args = parser.parse_args()

    start = time.time()
    mono = rds.test_signal("mono", args.seconds, np.random.default_rng(11), rds_hz=args.rds_hz, offset_hz=5.0)
    rich = rds.test_signal("stereo", args.seconds, np.random.default_rng(12), rds_hz=args.rds_hz)
    sideband = rds.test_signal("stereo", args.seconds, np.random.default_rng(13), rds_hz=args.rds_hz,
                               difference_tone_hz=15000.0, difference_hz=30000.0)
    feed = stereo.decode(rich[0][None], [False])

    names = ["mono, RDS 57 kHz + 5 Hz, no pilot", "stereo, RDS in quadrature, ideal seed",
             "stereo, RDS in quadrature, stereo model feed", "stereo, L-R 15 kHz at 30 kHz, ideal seed"]
    mpx = np.stack([mono[0], rich[0], rich[0], sideband[0]])
    seed = np.stack([mono[1], rich[1], feed["seed_phase"][0], sideband[1]])
    present = np.stack([mono[2], rich[2], feed["pilot_present_per_sample"][0].astype(bool), sideband[2]])
    sent = [mono[3], rich[3], rich[3], sideband[3]]
    blocks, sync = rds.decode(mpx, seed, present)

    failed = False
    print(f"{'case':48s} {'sent':>5s} {'decoded':>8s} {'wrong':>6s} {'first block (ms)':>17s}")
    for row, name in enumerate(names):
        good, bad, first = rds.score(blocks[row], sent[row])
        first_ms = "-" if first is None else f"{first * 0.02:.1f}"
        print(f"{name:48s} {len(sent[row]):5d} {good:8d} {bad:6d} {first_ms:>17s}")
        if bad != 0 or good < MIN_SHARE * len(sent[row]):
            failed = True
    print(f"pilot found by the stereo model in {feed['pilot_present'].mean() * 100:.1f}% of bursts, "
          f"{time.time() - start:.0f} s")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
