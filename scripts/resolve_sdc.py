#!/usr/bin/env python3
"""Write one SDC file with the project's sourced SDC files inlined, optionally without some commands."""

import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")


def commands(path):
    """Yield (first line number, text) of each command, with backslash continuations joined."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    start = 0
    while start < len(lines):
        end = start
        while lines[end].endswith("\\") and end + 1 < len(lines):
            end += 1
        yield start + 1, "\n".join(lines[start:end + 1])
        start = end + 1


def resolve(path, root, drop, out, dropped, stack):
    if path in stack:
        raise SystemExit(f"resolve_sdc: {path} sources itself")
    stack = stack + [path]
    out.append(f"# from {os.path.relpath(path, root)}")
    for number, text in commands(path):
        match = SOURCE.match(text)
        if match and not os.path.isabs(match.group(1)):
            inner = os.path.join(root, match.group(1))
            if not os.path.isfile(inner):
                raise SystemExit(f"resolve_sdc: {path}:{number} sources {match.group(1)}, which does not exist")
            resolve(inner, root, drop, out, dropped, stack)
            out.append(f"# back in {os.path.relpath(path, root)}")
            continue
        words = text.split()
        if words and words[0] in drop:
            dropped.append(f"{os.path.relpath(path, root)}:{number}: {words[0]}")
            continue
        out.append(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the mode's SDC file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--root", default=".", help="folder that relative source paths start from")
    parser.add_argument("--drop", action="append", default=[], help="command to leave out; may repeat")
    parser.add_argument("--expect-drop", action="store_true",
                        help="fail unless every command named by --drop was found at least once")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out, dropped = [], []
    resolve(os.path.abspath(args.sdc), root, set(args.drop), out, dropped, [])

    if args.expect_drop:
        missing = [name for name in args.drop if not any(line.endswith(": " + name) for line in dropped)]
        if missing:
            sys.exit(f"resolve_sdc: {args.sdc} has no {', '.join(missing)} to leave out")

    header = f"# written by scripts/resolve_sdc.py: {os.path.relpath(os.path.abspath(args.sdc), root)} with its project sources inlined"
    if args.drop:
        header += f", without {', '.join(sorted(set(args.drop)))}"
    with open(args.output, "w") as handle:
        handle.write(header + "\n" + "\n".join(out) + "\n")
    for line in dropped:
        print(f"left out {line}")


if __name__ == "__main__":
    main()
