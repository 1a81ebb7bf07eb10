#!/usr/bin/env python3
"""Vectors for the audio limit bench (tb_audio_limit.sv), made with the model's arithmetic.

The stereo decoder's state store only ever holds de-emphasis states that the decoder wrote, and
from those the audio words cannot reach the top saturation (signoff/fmd_coverage.toml gives the
bound). This bench loads states above that bound into fmd_stereo_audio directly, one station
burst a vector, so that the limit of the audio output is compared with the model's. Each vector
is a state pair, the two decimator sums, the stereo and 75 us flags, and the model's new state
pair and audio words. States stay where the unit's 23-bit state holds the model's value and the
bottom limit is not needed (round(y / 64) >= -32768), which is the domain the RTL is written for.
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
from fmd_model import stereo  # noqa: E402

STATE_BITS = 23
SUM_BITS = 29
STATE_MIN = -(1 << (STATE_BITS - 1))
STATE_MAX = (1 << (STATE_BITS - 1)) - 1
TOP = (32767 << stereo.DEEMPH_FRACTION) + (1 << (stereo.DEEMPH_FRACTION - 1))


def burst(state, sum_plus, sum_minus, is_stereo, long_time):
    """One station burst of the model's matrix and de-emphasis (model/fmd_model/stereo.py)."""
    plus = stereo._round_shift(sum_plus, stereo.DECIMATOR_SHIFT)
    minus = stereo._round_shift(sum_minus, stereo.DECIMATOR_SHIFT) if is_stereo else 0
    gain = stereo.DEEMPH_K75 if long_time else stereo.DEEMPH_K50
    audio = (int(stereo._saturate(plus + minus, 16)), int(stereo._saturate(plus - minus, 16)))
    new = [s + gain * (a - (s >> stereo.DEEMPH_FRACTION)) for s, a in zip(state, audio)]
    words = [int(stereo._saturate(stereo._round_shift(s, stereo.DEEMPH_FRACTION), 16)) for s in new]
    return new, words


def in_domain(state, new):
    return all(STATE_MIN <= s <= STATE_MAX for s in list(state) + list(new)) and all(
        stereo._round_shift(s, stereo.DEEMPH_FRACTION) >= -32768 for s in new)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="file of vectors, one hex line each")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected word")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    vectors = []
    # states about the top limit, where the new word is 32766 to 32769
    for target in range(TOP - 3 * 64, TOP + 3 * 64, 16):
        for long_time in (False, True):
            vectors.append(((target, target), (32767 << 12, 0), False, long_time))
    # random states over the whole top range and ordinary ones, with random sums
    while len(vectors) < args.count:
        high = rng.random() < 0.7
        state = tuple(int(rng.integers(TOP - 4096 if high else -(32768 << 6), STATE_MAX + 1)) for _ in range(2))
        sums = tuple(int(rng.integers(-(1 << (SUM_BITS - 1)), 1 << (SUM_BITS - 1))) for _ in range(2))
        vectors.append((state, sums, bool(rng.integers(0, 2)), bool(rng.integers(0, 2))))

    lines = []
    saturated = 0
    for state, sums, is_stereo, long_time in vectors:
        new, words = burst(state, sums[0], sums[1], is_stereo, long_time)
        if not in_domain(state, new):
            continue
        saturated += sum(1 for s in new if stereo._round_shift(s, stereo.DEEMPH_FRACTION) > 32767)
        mask = (1 << STATE_BITS) - 1
        fields = [state[0] & mask, state[1] & mask, sums[0] & ((1 << SUM_BITS) - 1),
                  sums[1] & ((1 << SUM_BITS) - 1), int(is_stereo), int(long_time),
                  new[0] & mask, new[1] & mask, words[0] & 0xFFFF, words[1] & 0xFFFF]
        lines.append(fields)

    if saturated < 200 or len(lines) < 1000:
        sys.exit(f"limit_gen: {len(lines)} vectors, {saturated} saturated words: too few")
    if args.corrupt:
        lines[len(lines) // 2][8] ^= 0x0001
    # state 23, state 23, sum 29, sum 29, flags 2, state 23, state 23, word 16, word 16 = 184 bits
    with open(args.out, "w") as out:
        for f in lines:
            value = 0
            for field, bits in zip(f, (23, 23, 29, 29, 1, 1, 23, 23, 16, 16)):
                value = (value << bits) | field
            out.write(f"{value:046x}\n")
    with open(args.out + ".count", "w") as out:
        out.write(f"{len(lines)}\n")
    print(f"limit_gen: {len(lines)} vectors, {saturated} words past the top limit")


if __name__ == "__main__":
    main()
