#!/usr/bin/env python3
"""Worst slack of the views' constraints against the project's, read back on the final databases."""

import argparse
import sys
from pathlib import Path

# The views' constraints tie each port budget to the register nearest the
# mean clock arrival at the slow corner, where they are written. Read at the
# fast corner, the project's constraints pick that corner's register, so fast
# setup may differ by the spread of arrivals around the mean.
TOLERANCE = {("slow", "setup"): 0.001, ("slow", "hold"): 0.001, ("fast", "setup"): 0.02, ("fast", "hold"): 0.001}


def read(path):
    if not path.is_file():
        sys.exit(f"compare_readback: {path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        kind, value = line.split()
        values[kind] = float(value)
    if set(values) != {"setup", "hold"}:
        sys.exit(f"compare_readback: {path} lacks a setup or hold line")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--revisions", nargs="+", required=True)
    args = parser.parse_args()

    failed = 0
    print(f"{'revision':<9} {'mode':<6} {'corner':<7} {'setup view':>11} {'project':>8} {'hold view':>10} {'project':>8}")
    for revision in args.revisions:
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                view = read(args.folder / f"{revision}_{mode}_{corner}_view.txt")
                project = read(args.folder / f"{revision}_{mode}_{corner}_project.txt")
                same = all(abs(view[k] - project[k]) <= TOLERANCE[(corner, k)] for k in ("setup", "hold"))
                failed += not same
                print(f"{revision:<9} {mode:<6} {corner:<7} {view['setup']:>11.3f} {project['setup']:>8.3f} "
                      f"{view['hold']:>10.3f} {project['hold']:>8.3f}{'' if same else '  DIFFERENT'}")
    print("tolerance in ns: " + ", ".join(f"{corner} {kind} {value}" for (corner, kind), value in TOLERANCE.items()))
    print("PASS" if failed == 0 else f"FAIL: {failed} readings differ by more than the tolerance")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
