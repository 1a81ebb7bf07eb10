#!/usr/bin/env python3
"""Worst slack of the views' constraints against the project's, read back on the final databases."""

import argparse
import sys
from pathlib import Path

# Each corner's views are written at that corner, so a reading may differ
# from the project's by one step of its last digit at most.
TOLERANCE = 0.001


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
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    args = parser.parse_args()

    failed = 0
    print(f"{'revision':<9} {'mode':<6} {'corner':<7} {'setup view':>11} {'project':>8} {'hold view':>10} {'project':>8}")
    for revision in args.revisions:
        for mode in args.modes:
            for corner in args.corners:
                view = read(args.folder / f"{revision}_{mode}_{corner}_view.txt")
                project = read(args.folder / f"{revision}_{mode}_{corner}_project.txt")
                same = all(round(abs(view[k] - project[k]), 6) <= TOLERANCE for k in ("setup", "hold"))
                failed += not same
                print(f"{revision:<9} {mode:<6} {corner:<7} {view['setup']:>11.3f} {project['setup']:>8.3f} "
                      f"{view['hold']:>10.3f} {project['hold']:>8.3f}{'' if same else '  DIFFERENT'}")
    print(f"tolerance {TOLERANCE} ns on setup and hold at every corner")
    print("PASS" if failed == 0 else f"FAIL: {failed} readings differ by more than the tolerance")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
