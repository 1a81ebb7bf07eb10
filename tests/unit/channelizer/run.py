#!/usr/bin/env python3
"""Unit bench of the channelizer: builds tb_chan in the simulator and compares its output with the model."""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fmd_model import channelizer  # noqa: E402

SRAM_MODELS = [
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# FMD_RTL points to another RTL folder
RTL_DIR = pathlib.Path(os.environ.get("FMD_RTL", ROOT / "rtl"))
RTL = [
    "fmd_pkg.sv",
    "fmd_clock_gate.sv",
    "fmd_sram_1p.sv",
    "fmd_sram_2p.sv",
    "fmd_polyphase.sv",
    "fmd_xform_kernel.sv",
    "fmd_xform.sv",
    "fmd_binbuf.sv",
]


def stimulus(case, frames, rng):
    """Tones at bin centres and between bins with noise, then full-scale noise for the last third."""
    count = 32 * frames
    n = np.arange(count)
    x = np.zeros(count, dtype=complex)
    for k, amplitude in ((3, 300), (17, 900), (40, 600), (61, 1500)):
        x += amplitude * np.exp(2j * np.pi * k * n / 64)
    x += 250 * np.exp(2j * np.pi * 9.37 * n / 64)
    x += rng.normal(0, 60, count) + 1j * rng.normal(0, 60, count)
    x_re = np.clip(np.round(x.real), -8192, 8191).astype(np.int64)
    x_im = np.clip(np.round(x.imag), -8192, 8191).astype(np.int64)
    loud = count - count // 3
    if case == "random":
        loud = count // 2
    x_re[loud:] = rng.integers(-8192, 8192, count - loud)
    x_im[loud:] = rng.integers(-8192, 8192, count - loud)
    return x_re, x_im


def write_hex(path, values, bits):
    mask = (1 << bits) - 1
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & mask:0{digits}x}\n")


def build(taps, folder):
    sram_dir = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    if not os.environ.get("BENCH_SIM"):
        sys.exit("BENCH_SIM is not set (the simulator build command, tools/tools.mk)")
    command = shlex.split(os.environ["BENCH_SIM"]) + [
        "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-j", "2", "--threads", "1", "+define+FUNCTIONAL",
        "--top-module", "tb_chan", f"-GTAPS={taps}", "--Mdir", str(folder / "obj"), "-o", "tb_chan",
    ]
    command += [str(RTL_DIR / f) for f in RTL]
    command.append(str(ROOT / "sim/sg13g2_slgcp_1.sv"))
    command.append(str(ROOT / "tests/unit/channelizer/tb_chan.sv"))
    for model in SRAM_MODELS:
        command += ["-v", str(sram_dir / model)]
    (folder / "obj").mkdir(parents=True, exist_ok=True)
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def compare(label, expected, seen, report):
    missing = [key for key in expected if key not in seen]
    wrong = [key for key in expected if key in seen and seen[key] != expected[key]]
    extra = [key for key in seen if key not in expected]
    ok = not missing and not wrong and not extra
    report.append((label, ok, len(expected), len(missing), len(wrong), len(extra)))
    for key in wrong[:5]:
        print(f"  {label} {key}: rtl {seen[key]} model {expected[key]}")
    for key in missing[:3]:
        print(f"  {label} {key}: missing")
    return ok


def run_case(taps, case, frames, seed, folder):
    rng = np.random.default_rng(seed)
    folder.mkdir(parents=True, exist_ok=True)
    x_re, x_im = stimulus(case, frames, rng)
    if case == "random":
        coefs = rng.integers(-32768, 32768, 32 * taps)
    else:
        coefs = channelizer.prototype(taps)
    station_bins = rng.integers(0, 64, 48)

    write_hex(folder / "samples.hex", (x_re & 0x3FFF) << 14 | (x_im & 0x3FFF), 28)
    write_hex(folder / "coefs.hex", coefs, 16)
    write_hex(folder / "bins.hex", station_bins, 6)

    result = subprocess.run(
        [str(folder.parent / "obj" / "tb_chan"), f"+dir={folder}", f"+samples={len(x_re)}"],
        check=False, capture_output=True, text=True, timeout=300,
    )
    lines = result.stdout.splitlines()
    paths, bins, groups = {}, {}, {}
    end = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "P":
            paths[(int(fields[1]), int(fields[2]))] = (int(fields[3]), int(fields[4]))
        elif fields[0] == "B":
            bins[(int(fields[1]), int(fields[2]))] = (int(fields[3]), int(fields[4]))
        elif fields[0] == "G":
            groups[tuple(int(f) for f in fields[1:4])] = (int(fields[4]), int(fields[5]))
        elif fields[0] == "END":
            end = int(fields[1])
        elif fields[0] == "FIFO":
            print(f"  {line}")
    errors = [line for line in (lines + result.stderr.splitlines()) if "Error" in line or "Assertion" in line]
    for line in errors[:10]:
        print(f"  {line}")

    # model
    v_re, v_im = channelizer.path_outputs(x_re, x_im, coefs, taps)
    b_re, b_im = channelizer.transform(v_re, v_im)
    expected_paths = {(m, p): (int(v_re[m, p]), int(v_im[m, p])) for m in range(frames) for p in range(64)}
    expected_bins = {(m, k): (int(b_re[m, k]), int(b_im[m, k])) for m in range(frames) for k in range(64)}
    expected_groups = {}
    for m in range(frames):
        _, g_re, g_im = channelizer.group_samples(b_re, b_im, station_bins, m)
        for slot in range(6):
            for age in range(8):
                expected_groups[(m, slot, age)] = (int(g_re[slot, age]), int(g_im[slot, age]))

    report = []
    compare("paths", expected_paths, paths, report)
    compare("bins", expected_bins, bins, report)
    compare("groups", expected_groups, groups, report)
    bench_ok = result.returncode == 0 and end == 0 and not errors
    report.append(("bench", bench_ok, 1, 0, 0 if bench_ok else 1, 0))
    saturated = int(np.sum((np.abs(b_re) == 32767) | (b_re == -32768) | (np.abs(b_im) == 32767) | (b_im == -32768)))
    for label, ok, total, missing, wrong, extra in report:
        print(f"  TAPS={taps} {case} {label}: {'ok' if ok else 'FAIL'} ({total} compared, {missing} missing, {wrong} wrong, {extra} extra)")
    print(f"  TAPS={taps} {case}: {saturated} saturated bin components")
    return all(item[1] for item in report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, nargs="+", default=[4, 6, 8])
    parser.add_argument("--cases", nargs="+", default=["prototype", "random"])
    parser.add_argument("--frames", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=str(ROOT / "build" / "chan" / "unit"))
    args = parser.parse_args()

    passed = 0
    failed = 0
    for taps in args.taps:
        folder = pathlib.Path(args.build) / f"taps{taps}"
        build(taps, folder)
        for case in args.cases:
            if run_case(taps, case, args.frames, args.seed + taps, folder / case):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
