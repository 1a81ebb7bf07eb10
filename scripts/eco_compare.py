#!/usr/bin/env python3
"""Compares an ECO's final DEF with its start: disturbed cells, clock cells and flop leaves."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_fe", "clk_reg")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap)|tapcell", re.IGNORECASE)
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|lgcp|slgcp)")
OUTPUTS = ("X", "Y", "GCLK")
LIMIT = 1500


def statements(lines, section):
    """Yields the statements of a DEF section, each as one string."""
    inside = False
    current = []
    for line in lines:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []
    raise ValueError(f"no END {section}")


def read_def(path):
    """Cells {name: (master, status, x, y, orient)} and nets {name: [(inst, pin)]}."""
    text = Path(path).read_text().splitlines()
    cells = {}
    for statement in statements(text, "COMPONENTS"):
        tokens = statement.split()
        if tokens[0] != "-":
            raise ValueError(f"{path}: unparsed component: {statement[:80]}")
        name, master = tokens[1], tokens[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", statement)
        if not place:
            raise ValueError(f"{path}: component {name} has no placement")
        status, x, y, orient = place.groups()
        cells[name] = (master, status, x, y, orient)
    nets = {}
    for statement in statements(text, "NETS"):
        tokens = statement.split()
        if tokens[0] != "-":
            raise ValueError(f"{path}: unparsed net: {statement[:80]}")
        head = statement.split(" + ")[0]
        nets[tokens[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
    if not cells or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return cells, nets


def unescape(name):
    return name.replace("\\", "")


def clock_tree(cells, nets):
    """Clock cells and the leaf of every sink pin, from the clock ports down."""
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    tree_cells = set()
    sinks = {}
    for port in CLOCK_PORTS:
        roots = [net for net, pins in nets.items() if ("PIN", port) in pins]
        if len(roots) != 1:
            raise ValueError(f"clock port {port} is on {len(roots)} nets")
        queue = roots
        while queue:
            net = queue.pop()
            driver = next((inst for inst, pin in nets[net] if pin in OUTPUTS and inst in tree_cells), port)
            for inst, pin in nets[net]:
                if inst == "PIN":
                    continue
                if inst not in cells:
                    raise ValueError(f"net {net} names an unknown cell {inst}")
                if pin in OUTPUTS:
                    continue
                master = cells[inst][0]
                outputs = [net_of.get((inst, out)) for out in OUTPUTS]
                output = next((out for out in outputs if out), None)
                if CLOCK_CELL.match(master) and output and inst not in tree_cells:
                    tree_cells.add(inst)
                    queue.append(output)
                elif not CLOCK_CELL.match(master):
                    sinks[f"{inst}/{pin}"] = driver
    return tree_cells, sinks


def compare(start_path, final_path, limit):
    start_cells, start_nets = read_def(start_path)
    final_cells, final_nets = read_def(final_path)
    failures = []

    # disturbed cells, fill and taps aside
    logic = {name for name, cell in start_cells.items() if not PHYSICAL.search(cell[0])}
    final_logic = {name for name, cell in final_cells.items() if not PHYSICAL.search(cell[0])}
    added = sorted(final_logic - logic)
    removed = sorted(logic - final_logic)
    resized, moved, shifted = [], [], 0
    for name in sorted(logic & final_logic):
        before, after = start_cells[name], final_cells[name]
        if before[0] != after[0]:
            resized.append(name)
            shifted += before[2:] != after[2:]
        elif before[2:] != after[2:]:
            moved.append(name)
    total = len(added) + len(resized) + len(moved) + len(removed)
    print(f"eco_compare: {len(logic)} cells in the start, fill cells left out (this kit has no tap cells)")
    print(f"eco_compare: disturbed {total}: added {len(added)}, resized {len(resized)}, "
          f"moved {len(moved)}, removed {len(removed)} (limit {limit}); {shifted} of the resized also moved")
    if total > limit:
        failures.append(f"{total} disturbed cells, over the limit of {limit}")

    # clock cells: master, place and orientation
    start_tree, start_sinks = clock_tree(start_cells, start_nets)
    final_tree, final_sinks = clock_tree(final_cells, final_nets)
    print(f"eco_compare: {len(start_tree)} clock cells and {len(start_sinks)} clock sinks in the start")
    for name in sorted(start_tree):
        if name not in final_cells:
            failures.append(f"clock cell {unescape(name)} removed")
            continue
        before, after = start_cells[name], final_cells[name]
        if before[0] != after[0]:
            failures.append(f"clock cell {unescape(name)} resized from {before[0]} to {after[0]}")
        if before[2:] != after[2:]:
            failures.append(f"clock cell {unescape(name)} moved from {' '.join(before[2:])} to {' '.join(after[2:])}")
    for name in sorted(final_tree - start_tree):
        failures.append(f"clock cell {unescape(name)} added")

    # every sink on the leaf it had
    for pin, driver in sorted(start_sinks.items()):
        if pin not in final_sinks:
            failures.append(f"clock sink {unescape(pin)} left the clock tree")
        elif final_sinks[pin] != driver:
            failures.append(f"clock sink {unescape(pin)} moved from the leaf of {unescape(driver)} "
                            f"to that of {unescape(final_sinks[pin])}")
    for pin in sorted(set(final_sinks) - set(start_sinks)):
        failures.append(f"clock sink {unescape(pin)} added")

    for failure in failures[:50]:
        print(f"eco_compare: FAIL {failure}")
    if len(failures) > 50:
        print(f"eco_compare: ... and {len(failures) - 50} more")
    print("eco_compare: " + ("FAIL" if failures else "PASS")
          + f" ({len(failures)} differences in the clock tree or over the limit)")
    return 1 if failures else 0


def self_test(start_path, final_path, folder):
    """Each broken copy of the final DEF must fail."""
    cells, nets = read_def(final_path)
    tree, sinks = clock_tree(cells, nets)
    text = Path(final_path).read_text()

    buffer = sorted(tree)[0]
    line = re.search(rf"^\s*- {re.escape(buffer)} .*$", text, re.MULTILINE).group(0)
    shifted = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + 480} {m.group(2)} )", line, count=1)
    cases = {"clock buffer moved": text.replace(line, shifted, 1)}

    # a flop's clock pin taken to the leaf of another driver
    by_driver = {}
    for pin, driver in sinks.items():
        by_driver.setdefault(driver, []).append(pin)
    leaves = [driver for driver in by_driver if driver in tree]
    pin = sorted(by_driver[leaves[0]])[0]
    inst, pin_name = pin.rsplit("/", 1)
    other = leaves[1]
    cut = f"( {inst} {pin_name} )"
    target = next(net for net, pins in nets.items() if (other, "X") in pins or (other, "Y") in pins)
    moved = text.replace(f" {cut}", "", 1)
    head = f"- {target} "
    start = moved.index(head, moved.index("\nNETS "))
    moved = moved[:start + len(head)] + cut + " " + moved[start + len(head):]
    cases["flop moved to another leaf"] = moved

    status = 0
    for name, content in cases.items():
        path = Path(folder) / (name.replace(" ", "_") + ".def")
        path.write_text(content)
        print(f"eco_compare self-test: {name}")
        if compare(start_path, path, LIMIT) != 1:
            print(f"eco_compare self-test: FAIL, {name} passed")
            status = 1
    print(f"eco_compare self-test: over the limit (limit 0)")
    if compare(start_path, final_path, 0) != 1:
        print("eco_compare self-test: FAIL, a limit of 0 passed")
        status = 1
    print("eco_compare self-test: " + ("FAIL" if status else "PASS (each broken input failed)"))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most disturbed cells")
    parser.add_argument("--self-test", metavar="FOLDER", help="write broken copies of the final DEF here; each must fail")
    args = parser.parse_args()
    try:
        if args.self_test:
            Path(args.self_test).mkdir(parents=True, exist_ok=True)
            return self_test(args.start, args.final, args.self_test)
        return compare(args.start, args.final, args.limit)
    except (OSError, ValueError, StopIteration, IndexError, AttributeError) as error:
        print(f"eco_compare: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
