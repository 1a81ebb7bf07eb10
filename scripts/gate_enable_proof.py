#!/usr/bin/env python3
"""Proves with Yosys that the two outputs of each cone module carry the same function."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

# what read_liberty builds the kit's combinational cells from
GATE_TYPES = ["$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
              "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"]


def modules(cones):
    return re.findall(r"^module\s+(\w+)", cones.read_text(), flags=re.M)


def counterexample(module, text, cones):
    names = {}
    map_file = cones.with_suffix(".map")
    if map_file.exists():
        for line in map_file.read_text().splitlines():
            fields = line.split(" ", 2)
            if len(fields) == 3 and fields[0] == module:
                names[fields[1]] = fields[2]
    values = re.findall(r"^\s+\\(n\d+)\s+(\d+)\s", text, flags=re.M)
    shown = [f"{names.get(wire, wire)}={value}" for wire, value in values[:6]]
    if len(values) > 6:
        shown.append(f"and {len(values) - 6} more")
    return "at " + ", ".join(shown) if shown else "without values"


def prove(module, cones, liberty, folder, timeout):
    others = "t:* " + " ".join(f"t:{name} %d" for name in GATE_TYPES)
    script = folder / f"{module}.ys"
    log = folder / f"{module}.log"

    # Cells without a function (the gate latches) are left out of the library,
    # so a cone that holds one stops at hierarchy. The checks after flatten
    # refuse a cone with a register, a latch or an undriven wire.
    script.write_text(
        f"read_liberty -ignore_miss_func {liberty}\n"
        f"read_verilog {cones}\n"
        f"hierarchy -check -top {module}\n"
        "flatten -noscopeinfo\n"
        "check -assert\n"
        f"select -assert-none {others}\n"
        "select -assert-count 1 o:copy\n"
        "select -assert-count 1 o:gate\n"
        f"sat -prove copy gate -verify -timeout {timeout} -show-inputs\n")
    log.unlink(missing_ok=True)

    try:
        result = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-l", str(log), "-s", str(script)],
                                capture_output=True, text=True, timeout=timeout + 120,
                                env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        return "refused", "no answer in time"
    except OSError as error:
        return "refused", f"prover not started ({error})"
    text = log.read_text() if log.exists() else ""

    # only a closed proof of copy = gate passes, every other end refuses
    if "TIMEOUT" in text:
        return "refused", "solver timeout"
    if "model found: FAIL!" in text:
        return "refused", f"counterexample {counterexample(module, text, cones)}, see {log}"
    if result.returncode != 0:
        errors = [line for line in (text + result.stderr).splitlines() if line.startswith("ERROR:")]
        return "refused", f"prover error ({errors[0][:200] if errors else 'exit ' + str(result.returncode)})"
    if (text.count("SAT proof finished - no model found: SUCCESS!") != 1
            or "Final proof equation: \\copy = \\gate" not in text):
        return "refused", f"no proof in {log}"
    return "proven", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cones", type=Path, help="Verilog file of cone modules, each with outputs copy and gate")
    parser.add_argument("--liberty", required=True, type=Path, help="standard cell library")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one SAT instance")
    options = parser.parse_args()

    cones = options.cones.resolve()
    names = modules(cones)
    if not names:
        print(f"refused all: no cones in {cones}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.threads)) as pool:
        verdicts = list(pool.map(
            lambda name: prove(name, cones, options.liberty.resolve(), cones.parent, options.timeout), names))

    for name, (verdict, reason) in zip(names, verdicts):
        print(f"{verdict} {name}{' ' + reason if reason else ''}")
    return 0 if all(verdict == "proven" for verdict, _ in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
