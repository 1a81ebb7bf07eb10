#!/usr/bin/env python3
"""Write the top-level testbench cases in tests/cases/ from the model."""

import argparse
import filecmp
import os
import sys
import tempfile

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

from fmd_model import channelizer, stimulus, top  # noqa: E402

STATION_BASE = 0x040
COEF_BASE = 0x100
PILOT_THRESHOLD = 0x005
RDS_GAINS = 0x006
NO_RETUNE = 0xFFFFFFFF

# state case: long enough for a few RDS bits, a low pilot threshold so that stereo audio and
# the pilot flags move, and a Costas gain of 0 so that the RDS frequency offset reaches its
# limits. Slot 26 changes its de-emphasis alone from its burst at frame 516 on.
STATE_GAINS = {"pilot_threshold": 0x80, "rds_costas": 0}
STATE_DEEMPH_SLOT = 26
STATE_RETUNE_FRAME = 516

# retune case: one station to an empty bin, one onto another slot's station
RETUNE_EMPTY_SLOT = 2
RETUNE_EMPTY_BIN = 12
RETUNE_SHARED_SLOT = 45
RETUNE_SHARED_FROM = 10


def register_write(address, data):
    return f"{address & 0xFFF:03X}{data & 0xFFFFFFFF:08X}"


def table_writes(table):
    return [register_write(STATION_BASE + s, top.station_entry(*entry)) for s, entry in enumerate(table)]


def write_hex(path, header, lines):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for line in lines:
            handle.write(line + "\n")


def gain_writes(gains):
    if not gains:
        return []
    values = dict(top.default_gains(), **gains)
    return [register_write(PILOT_THRESHOLD, values["pilot_threshold"]),
            register_write(RDS_GAINS, values["rds_timing"] << 4 | values["rds_costas"])]


def write_case(directory, name, header, fe_re, fe_im, coef_half, table, taps, retune=None, gains=None,
               memory=False):
    result = top.run(fe_re, fe_im, table, taps, gains=gains, retune=retune, coef_half=coef_half)

    samples = [f"{(int(i) & 0x3FFF) << 14 | (int(q) & 0x3FFF):07X}" for i, q in zip(fe_re, fe_im)]
    writes = [register_write(COEF_BASE + n, int(h) & 0xFFFF) for n, h in enumerate(coef_half)]
    writes += table_writes(table)
    writes += gain_writes(gains)
    retune_writes = []
    retune_frame = NO_RETUNE
    if retune is not None:
        retune_frame, new_table = retune
        retune_writes = [register_write(STATION_BASE + s, top.station_entry(*entry))
                         for s, entry in enumerate(new_table) if tuple(entry) != tuple(table[s])]
    expect = [f"{word:010X}" for word in result["words"]]
    pilot_low, pilot_high = top.flag_words(result["pilot_present"])
    sync_low, sync_high = top.flag_words(result["rds_sync"])
    counts = [len(samples), len(expect), len(writes), retune_frame, len(retune_writes),
              pilot_low, pilot_high, sync_low, sync_high]

    base = os.path.join(directory, name)
    write_hex(base + ".fe.hex", header, samples)
    write_hex(base + ".regs.hex", header, writes)
    write_hex(base + ".expect.hex", header, expect)
    write_hex(base + ".count.hex", header, [f"{count:08X}" for count in counts])
    write_hex(base + ".retune.hex", header, retune_writes)
    files = [name + suffix for suffix in (".fe.hex", ".regs.hex", ".expect.hex", ".count.hex", ".retune.hex")]
    if memory:
        image = top.memory_image(result)
        write_hex(base + ".memory.hex", header, [f"{word:016X}" for _, _, word in image])
        files.append(name + ".memory.hex")

    audio = sum(1 for word in result["words"] if word >> 38 == top.KIND_AUDIO)
    print(f"{name}: {len(samples)} samples, {result['frames']} frames, {audio} audio words, "
          f"{len(expect) - audio} RDS words, {len(writes)} writes, {len(retune_writes)} retune writes, "
          f"pilot {pilot_high:04X}{pilot_low:08X}, sync {sync_high:04X}{sync_low:08X}")
    return files, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--frames", type=int, default=128, help="length of workload and retune")
    parser.add_argument("--variants", default="64,256", help="extra workload lengths in frames")
    parser.add_argument("--state-frames", type=int, default=1032,
                        help="length of the state case, a multiple of 8 frames")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and fail if any file in --out differs")
    args = parser.parse_args()

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            names = generate(args, scratch)
            stale = [name for name in names
                     if not os.path.exists(os.path.join(args.out, name))
                     or not filecmp.cmp(os.path.join(scratch, name), os.path.join(args.out, name), shallow=False)]
        passed = len(names) - len(stale)
        stale += sorted(set(name for name in os.listdir(args.out) if name.endswith(".hex")) - set(names))
        for name in stale:
            print(f"stale, missing or not generated: {name}")
        print(f"{passed} passed, {len(stale)} failed")
        sys.exit(1 if stale else 0)
    generate(args, args.out)


def generate(args, out):
    variants = [int(v) for v in args.variants.split(",") if v]
    longest = max([args.frames, args.state_frames] + variants)
    command = "python3 model/make_cases.py"
    if args.taps != 4:
        command += f" --taps {args.taps}"
    if args.frames != 128:
        command += f" --frames {args.frames}"
    if args.variants != "64,256":
        command += f" --variants {args.variants}"
    if args.state_frames != 1032:
        command += f" --state-frames {args.state_frames}"
    if args.seed != 1:
        command += f" --seed {args.seed}"
    header = f"Generated by {command} (TAPS = {args.taps}); do not edit"

    # Every case is a prefix of one band, so a shorter case's words are a prefix of a longer one's.
    stations, table = stimulus.workload()
    band = stimulus.band(stations, longest * top.FRAME_SAMPLES, seed=args.seed)
    if band.clipped:
        print(f"warning: {band.clipped} I/Q values saturated at 14 bits")
    coef_half = channelizer.prototype(args.taps)
    os.makedirs(out, exist_ok=True)

    def samples(frames):
        count = frames * top.FRAME_SAMPLES
        return band.fe_re[:count], band.fe_im[:count]

    files, _ = write_case(out, "workload", header, *samples(args.frames), coef_half, table, args.taps)
    for frames in variants:
        files += write_case(out, f"workload_{frames}", header, *samples(frames), coef_half, table, args.taps)[0]

    new_table = [list(entry) for entry in table]
    new_table[RETUNE_EMPTY_SLOT][0] = RETUNE_EMPTY_BIN
    new_table[RETUNE_SHARED_SLOT][0] = table[RETUNE_SHARED_FROM][0]
    new_table = [tuple(entry) for entry in new_table]
    if RETUNE_EMPTY_BIN not in stimulus.empty_bins():
        raise SystemExit("retune target bin is not empty")
    files += write_case(out, "retune", header, *samples(args.frames), coef_half, table, args.taps,
                        retune=(args.frames // 2, new_table))[0]
    state_table = [list(entry) for entry in table]
    state_table[STATE_DEEMPH_SLOT][2] = 1 - state_table[STATE_DEEMPH_SLOT][2]
    state_table = [tuple(entry) for entry in state_table]
    files += write_case(out, "state", header, *samples(args.state_frames), coef_half, table, args.taps,
                        retune=(STATE_RETUNE_FRAME, state_table), gains=STATE_GAINS, memory=True)[0]
    return files


if __name__ == "__main__":
    main()
