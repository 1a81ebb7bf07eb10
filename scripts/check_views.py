#!/usr/bin/env python3
"""Check the hand-off views of fmd in one or more view folders (make views-check)."""

import argparse
import os
import re
import shutil
import sys
import tempfile

CORNERS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
MODES = ["func", "shift"]
CLOCKS = ["clk_core", "clk_fe", "clk_reg"]
BUS = "out_data"
BUS_WIDTH = 40
# outputs whose clock-to-output must fall from the slow corner to the fast one
ORDERED_OUTPUTS = ["out_valid", "out_data[0]", "reg_ack", "bist_rdata[0]"]
VIEWS = (["fmd.gds", "fmd.lef", "fmd.v"]
         + [f"fmd_{corner}.lib" for corner in CORNERS]
         + [f"fmd_{corner}.spef" for corner in CORNERS]
         + [f"fmd_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS])


def netlist_ports(path):
    """Port bits of module fmd, from its input and output declarations."""
    ports = []
    in_module = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+fmd\b", line):
                in_module = True
                continue
            if not in_module:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                name = match.group(4)
                if match.group(2) is None:
                    ports.append(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = 1 if high >= low else -1
                    ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            elif re.match(r"\s*(wire|endmodule|\w+\s+\w+\s*\()", line):
                break
    return ports


def netlist_instances(path):
    """Instance names in the netlist, escaped names without their backslash."""
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*\w+\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def lef_pins(path):
    """{pin: (use, number of shapes)} of MACRO fmd."""
    pins = {}
    macro = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = len(words) > 1 and words[1] == "fmd"
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = ["SIGNAL", 0]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "USE" and len(words) > 1:
                pins[pin][0] = words[1]
            elif pin and words[0] in ("RECT", "POLYGON"):
                pins[pin][1] += 1
    return pins


def liberty(path):
    """Library name, nominal voltage, and {pin: {'clock': bool, 'arcs': n}} of cell fmd; buses by name."""
    library, voltage = None, None
    pins, buses = {}, {}
    stack = []
    with open(path) as handle:
        for line in handle:
            header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if header:
                kind, name = header.groups()
                stack.append((kind, name))
                if kind == "library":
                    library = name
                in_cell = any(k == "cell" and n == "fmd" for k, n in stack)
                if in_cell and kind == "pin":
                    pins.setdefault(name, {"clock": False, "arcs": 0})
                if in_cell and kind == "bus":
                    buses.setdefault(name, [])
                if in_cell and kind == "timing" and len(stack) >= 2 and stack[-2][0] == "pin":
                    pins[stack[-2][1]]["arcs"] += 1
                if kind == "pin" and len(stack) >= 2 and stack[-2][0] == "bus":
                    buses.setdefault(stack[-2][1], []).append(name)
            else:
                attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;", line)
                if attribute and stack:
                    key, value = attribute.groups()
                    if key == "nom_voltage" and len(stack) == 1:
                        voltage = float(value)
                    if key == "clock" and stack[-1][0] == "pin" and value == "true":
                        pins[stack[-1][1]]["clock"] = True
            stack = stack[:len(stack) - line.count("}")] if "}" in line and not header else stack
    return library, voltage, pins, buses


def clock_to_output(path, pin):
    """First entry of the first cell_rise table of an output pin, in ns, or None."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'pin\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        return None
    table = re.compile(r'cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)').search(text, start.end())
    following = re.compile(r'\bpin\s*\(').search(text, start.end())
    if not table or (following and following.start() < table.start()):
        return None
    return float(table.group(1))


def spef_ok(path):
    design = d_net = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith('*DESIGN "fmd"'):
                design = True
            if line.startswith("*D_NET"):
                d_net = True
                break
    return design, d_net


def check(folder):
    """List of faults of one view folder."""
    faults = []
    for name in VIEWS:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name}: missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{name}: empty")
    present = lambda name: f"{name}: missing" not in faults and f"{name}: empty" not in faults

    ports = []
    instances = set()
    if present("fmd.v"):
        ports = netlist_ports(os.path.join(folder, "fmd.v"))
        instances = netlist_instances(os.path.join(folder, "fmd.v"))
        if not ports:
            faults.append("fmd.v: no ports of module fmd")

    if present("fmd.lef"):
        pins = lef_pins(os.path.join(folder, "fmd.lef"))
        if not pins:
            faults.append("fmd.lef: no MACRO fmd with pins")
        for port in ports:
            if port not in pins:
                faults.append(f"fmd.lef: no pin {port}")
            elif pins[port][1] == 0:
                faults.append(f"fmd.lef: pin {port} has no shape")
        signals = [pin for pin, (use, _) in pins.items() if use not in ("POWER", "GROUND")]
        for pin in signals:
            if ports and pin not in ports:
                faults.append(f"fmd.lef: pin {pin} is no port of the netlist")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if pins.get(net, [None])[0] != use:
                faults.append(f"fmd.lef: no {use.lower()} pin {net}")

    for corner, volts in CORNERS.items():
        name = f"fmd_{corner}.lib"
        if not present(name):
            continue
        library, voltage, pins, buses = liberty(os.path.join(folder, name))
        if not pins:
            faults.append(f"{name}: no cell fmd with pins")
            continue
        if library != f"fmd_{corner}":
            faults.append(f"{name}: library {library}, not fmd_{corner}")
        if voltage is None or abs(voltage - volts) > 1e-6:
            faults.append(f"{name}: nominal voltage {voltage}, not {volts} V of the {corner} corner")
        for clock in CLOCKS:
            if clock not in pins:
                faults.append(f"{name}: no clock pin {clock}")
            elif not pins[clock]["clock"]:
                faults.append(f"{name}: {clock} is not marked as a clock")
        bits = [f"{BUS}[{bit}]" for bit in range(BUS_WIDTH)]
        if BUS not in buses:
            faults.append(f"{name}: no bus {BUS}")
        else:
            for bit in bits:
                if bit not in buses[BUS]:
                    faults.append(f"{name}: bus {BUS} lacks {bit}")
                elif pins[bit]["arcs"] == 0:
                    faults.append(f"{name}: {bit} has no timing arc")

    # A view written with several corners loaded carries the slow delays under any header, so
    # every output's clock-to-output must fall from slow to typical to fast.
    order = [corner for corner in ("slow", "typ", "fast") if present(f"fmd_{corner}.lib")]
    if len(order) > 1:
        for pin in ORDERED_OUTPUTS:
            delays = {corner: clock_to_output(os.path.join(folder, f"fmd_{corner}.lib"), pin) for corner in order}
            for corner, delay in delays.items():
                if delay is None:
                    faults.append(f"fmd_{corner}.lib: no clock-to-output table for {pin}")
            for slower, faster in zip(order, order[1:]):
                if delays[slower] is not None and delays[faster] is not None and delays[faster] >= delays[slower]:
                    faults.append(f"fmd_{faster}.lib: clock-to-output of {pin} not below the {slower} corner's "
                                  f"({delays[faster]:.3f} against {delays[slower]:.3f} ns)")

    for corner in CORNERS:
        name = f"fmd_{corner}.spef"
        if present(name):
            design, d_net = spef_ok(os.path.join(folder, name))
            if not design:
                faults.append(f'{name}: no *DESIGN "fmd" header')
            if not d_net:
                faults.append(f"{name}: no *D_NET")

    for mode in MODES:
        for corner in CORNERS:
            name = f"fmd_{mode}_{corner}.sdc"
            if present(name):
                with open(os.path.join(folder, name)) as handle:
                    text = handle.read()
                for clock in CLOCKS:
                    if not re.search(rf"create_clock\s.*-name\s+{clock}\b", text):
                        faults.append(f"{name}: no create_clock for {clock}")
                    if not re.search(rf"-clock\s+\[get_clocks\s+\{{?{clock}\}}?\].*-reference_pin", text):
                        faults.append(f"{name}: no port delay on {clock} with a reference pin")
                references = {(braced or bare).rpartition("/")[0] for braced, bare
                              in re.findall(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]+)\}|(\S+))\]", text)}
                if instances:
                    for instance in sorted(references - instances):
                        faults.append(f"{name}: reference pin of {instance}, which is no instance of fmd.v")

    if present("fmd.gds"):
        with open(os.path.join(folder, "fmd.gds"), "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                faults.append("fmd.gds: no GDSII header record")
    return faults


def report(folder):
    faults = check(folder)
    for fault in faults:
        print(f"FAIL {folder}: {fault}")
    if not faults:
        print(f"pass {folder}: {len(VIEWS)} views, {len(netlist_ports(os.path.join(folder, 'fmd.v')))} ports "
              f"in netlist and LEF, clocks and {BUS} in every Liberty file")
    return not faults


def self_test(good, scratch):
    """Break a copy of a passing folder in one way at a time; each must fail for that reason."""
    if check(good):
        sys.exit(f"self-test: {good} must pass first")

    def edit(folder, name, old, new, count=0):
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        os.remove(path)
        changed = re.sub(old, new, text, count=count, flags=re.S)
        if changed == text:
            sys.exit(f"self-test: {name} holds no {old!r}")
        with open(path, "w") as handle:
            handle.write(changed)

    cases = [
        ("fmd_typ.lib removed", lambda f: os.remove(os.path.join(f, "fmd_typ.lib")), "fmd_typ.lib: missing"),
        ("fmd_fast.spef empty", lambda f: (os.remove(os.path.join(f, "fmd_fast.spef")),
                                           open(os.path.join(f, "fmd_fast.spef"), "w").close()),
         "fmd_fast.spef: empty"),
        ("out_data renamed in fmd_slow.lib", lambda f: edit(f, "fmd_slow.lib", r'"out_data', '"out_dat'),
         "fmd_slow.lib: no bus out_data"),
        ("clk_fe renamed in fmd_typ.lib", lambda f: edit(f, "fmd_typ.lib", r'pin\("clk_fe"\)', 'pin("clk_fx")'),
         "fmd_typ.lib: no clock pin clk_fe"),
        ("out_data[7] taken out of fmd.lef",
         lambda f: edit(f, "fmd.lef", r"  PIN out_data\[7\]\n.*?END out_data\[7\]\n", ""),
         "fmd.lef: no pin out_data[7]"),
        ("fmd_func_fast.sdc removed", lambda f: os.remove(os.path.join(f, "fmd_func_fast.sdc")),
         "fmd_func_fast.sdc: missing"),
        ("clk_reg's clock taken out of fmd_shift_typ.sdc",
         lambda f: edit(f, "fmd_shift_typ.sdc", r"create_clock -name clk_reg [^\n]*\n", ""),
         "fmd_shift_typ.sdc: no create_clock for clk_reg"),
        ("fmd_func_slow.sdc written before the tree",
         lambda f: edit(f, "fmd_func_slow.sdc", r" -reference_pin \[get_pins \{[^}]*\}\]", ""),
         "fmd_func_slow.sdc: no port delay on clk_core with a reference pin"),
        ("reference register of fmd_shift_fast.sdc not in the netlist",
         lambda f: edit(f, "fmd_shift_fast.sdc", r"(-reference_pin \[get_pins \{)[^}]*/CLK\}", r"\1u_gone/CLK}", 1),
         "fmd_shift_fast.sdc: reference pin of u_gone, which is no instance of fmd.v"),
        ("fmd_fast.lib written at the slow corner",
         lambda f: edit(f, "fmd_fast.lib", r"nom_voltage : [0-9.]+;", "nom_voltage : 1.08;", 1),
         "fmd_fast.lib: nominal voltage 1.08, not 1.32 V of the fast corner"),
        ("fmd_fast.lib with the slow corner's delays under the fast header",
         lambda f: slow_delays_as_fast(f),
         "fmd_fast.lib: clock-to-output of out_valid not below the typ corner's"),
    ]

    def slow_delays_as_fast(folder):
        with open(os.path.join(folder, "fmd_slow.lib")) as handle:
            text = handle.read()
        text = re.sub(r"library\s*\(\s*fmd_slow\s*\)", "library (fmd_fast)", text, count=1)
        text = re.sub(r"nom_voltage : [0-9.]+;", "nom_voltage : 1.32;", text, count=1)
        os.remove(os.path.join(folder, "fmd_fast.lib"))
        with open(os.path.join(folder, "fmd_fast.lib"), "w") as handle:
            handle.write(text)

    failed = 0
    for label, breaking, expected in cases:
        folder = tempfile.mkdtemp(prefix="case-", dir=scratch)
        for name in os.listdir(good):
            os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(folder, name))
        breaking(folder)
        faults = check(folder)
        if any(fault.startswith(expected) for fault in faults):
            print(f"fails as it must, {label}: {expected}")
        else:
            failed += 1
            print(f"SELF-TEST FAIL, {label}: expected '{expected}', got {faults or 'a pass'}")
        shutil.rmtree(folder)
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="view folders, one for each revision")
    parser.add_argument("--self-test", metavar="SCRATCH",
                        help="break copies of the first folder, which must pass, under SCRATCH")
    args = parser.parse_args()
    if args.self_test:
        os.makedirs(args.self_test, exist_ok=True)
        sys.exit(0 if self_test(args.folders[0], args.self_test) else 1)
    passed = [report(folder) for folder in args.folders]
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
