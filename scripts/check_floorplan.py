#!/usr/bin/env python3
"""Holds the placed fmd design and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
import tempfile
from pathlib import Path

UTILIZATION_TOLERANCE = 0.5   # percentage points around the configured figure
ASPECT_TOLERANCE = 0.01       # relative, around the configured width over height
MIN_HALO_UM = 5.0
MIN_CHANNEL_UM = 80.0
ABUTTED_UM = 8.0              # gaps below two row heights count as back to back (3.2 um of well spacing, rounded to rows)
SITE_UM = 0.48
ROW_UM = 3.78
GRID_UM = 0.005
ALLOWED_ORIENTATIONS = {"N": "R0", "FS": "MX"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PIN_LAYER = "TopMetal1"
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_fe", "clk_reg"]
FANOUT_LIMIT = 8
TOWER = ["u_dec0", "u_dec1", "u_dec2", "u_loop1", "u_loop0", "u_bin0", "u_bin1"]
TRANSFORM_PAIR = ["u_xform0", "u_xform1"]   # upper and lower, at the tower's foot or as the south pair
TOWER_CORRIDOR_UM = 22.2      # routing corridor east of the tower, 15 um and up to one router tile more
NORTH_ROW = ["u_hist0", "u_coef0", "u_coef1"]
PIN_EDGES = [
    (r"clk_core$", "south"),
    (r"rst_core_n$", "south"),
    (r"(clk_fe|rst_fe_n|fe_.*)$", "west"),
    (r"(clk_reg|rst_reg_n|reg_.*)$", "south"),
    (r"(bist_.*|scan_.*|test_mode)$", "south"),
    (r"out_.*$", "north"),
]
CLOCK_CORNER_UM = 100.0       # clk_core within this distance of the south-west corner
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER_CELLS = re.compile(r"sg13g2_inv")


class InputError(Exception):
    pass


# reading

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {}, "nets": {}}

    for item in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            raise InputError(f"unparsed component: {item[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }

    for item in section(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", item)
        if not match:
            raise InputError(f"unparsed pin: {item[:80]}")
        name = match.group(1)
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        pin = design["pins"].setdefault(name, {"layers": set(), "x": None, "y": None,
                                               "special": "+ SPECIAL" in item})
        pin["layers"].update(layers)
        if place:
            pin["x"], pin["y"] = int(place.group(1)) / scale, int(place.group(2)) / scale

    for item in section(text, "NETS"):
        match = re.match(r"- (\S+)", item)
        terms = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        design["nets"][match.group(1)] = terms
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_config(path, settings=None):
    settings = {} if settings is None else settings
    for line in read_text(path).splitlines():
        include = re.match(r"\s*-?include\s+(.*?)\s*$", line)
        if include:
            # Settings that come after the include override the included file's.
            name = include.group(1).replace("$(dir $(lastword $(MAKEFILE_LIST)))", f"{Path(path).parent}/")
            if "$" in name or " " in name:
                raise InputError(f"unparsed include in {path}: {line.strip()}")
            read_config(name, settings)
            continue
        match = re.match(r"\s*export\s+(\w+)\s*(\??)=\s*(.*?)\s*$", line)
        if match and not (match.group(2) and match.group(1) in settings):
            settings[match.group(1)] = match.group(3)
    return settings


def read_outline(path):
    figures = {}
    for line in read_text(path).splitlines():
        name, _, value = line.partition(" = ")
        if not value:
            raise InputError(f"unparsed line in {path}: {line}")
        figures[name] = value
    for needed in ("utilization pct", "core width um", "core height um", "core margin um"):
        if needed not in figures:
            raise InputError(f"{path} has no '{needed}'")
    return figures


# geometry

def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        master = component["master"]
        if not master.startswith("RM_IHPSG13_"):
            continue
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        width, height = sizes[master]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["x"], component["y"]
        boxes[name] = (x, y, x + width, y + height) if x is not None else None
    return boxes


def short_name(name):
    match = re.search(r"(u_(?:hist|coef|xform|bin|loop|dec)\d)", name)
    return match.group(1) if match else name


def core_box(design, outline):
    margin_x, margin_y = (float(value) for value in outline["core margin um"].split())
    x0, y0 = design["die"][0] + margin_x, design["die"][1] + margin_y
    return (x0, y0, x0 + float(outline["core width um"]), y0 + float(outline["core height um"]))


def on_east_edge(box, core):
    return core[2] - box[2] <= TOWER_CORRIDOR_UM + ABUTTED_UM


def arrangement(by_label, core):
    """The tower's macros and the south pair, as the transform pair stands; None if it stands in neither form."""
    pair = [by_label.get(label) for label in TRANSFORM_PAIR]
    if None in pair or all(on_east_edge(box, core) for box in pair):
        return TOWER + TRANSFORM_PAIR, []
    tower = [by_label[label] for label in TOWER if label in by_label]
    if tower and all(box[2] < min(other[0] for other in tower) for box in pair):
        return TOWER, TRANSFORM_PAIR
    return None


def tower_west(boxes, core):
    by_label = {short_name(name): box for name, box in boxes.items() if box}
    tower, _ = arrangement(by_label, core) or (TOWER, [])
    edges = [by_label[label][0] for label in tower if label in by_label]
    return min(edges) if edges else None


def on_grid(value, step, origin=0.0):
    steps = (value - origin) / step
    return abs(steps - round(steps)) < 1e-3


# checks; each returns a list of failures

def check_outline(design, outline, settings):
    failures = []
    target = float(settings.get("FLOOR_UTILIZATION", "nan"))
    aspect = float(settings.get("FLOOR_ASPECT", "nan"))
    utilization = float(outline["utilization pct"])
    width, height = float(outline["core width um"]), float(outline["core height um"])
    # Once the outline is frozen, the starting utilization stays with the RTL it was sized for:
    # the core must be the frozen one, and a later netlist may fill it less, never more.
    frozen = settings.get("FLOOR_CORE_WIDTH"), settings.get("FLOOR_CORE_HEIGHT")
    if all(frozen):
        if abs(width - float(frozen[0])) > GRID_UM or abs(height - float(frozen[1])) > GRID_UM:
            failures.append(f"core {width:.2f} x {height:.2f} um is not the frozen {frozen[0]} x {frozen[1]} um")
        if utilization > target + UTILIZATION_TOLERANCE:
            failures.append(f"floorplan utilization {utilization:.2f}% is over the starting {target}%")
    elif not abs(utilization - target) <= UTILIZATION_TOLERANCE:
        failures.append(f"floorplan utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {target}%")
    if not abs(width / height / aspect - 1) <= ASPECT_TOLERANCE:
        failures.append(f"core {width:.1f} x {height:.1f} um is not {aspect}:1 within {ASPECT_TOLERANCE:.0%}")
    margin_x, margin_y = (float(value) for value in outline["core margin um"].split())
    die_width = design["die"][2] - design["die"][0]
    die_height = design["die"][3] - design["die"][1]
    if abs(die_width - width - 2 * margin_x) > GRID_UM or abs(die_height - height - 2 * margin_y) > GRID_UM:
        failures.append(f"die {die_width:.2f} x {die_height:.2f} um does not match the floorplan's core and margins")
    return failures


def check_macros(design, sizes, core):
    failures = []
    boxes = macro_boxes(design, sizes)
    if len(boxes) != 15:
        failures.append(f"{len(boxes)} SRAMs in the DEF, not 15")
    for name, box in boxes.items():
        component = design["components"][name]
        label = short_name(name)
        if box is None or component["status"] not in ("FIXED", "FIRM", "PLACED"):
            failures.append(f"{label} is not placed")
            continue
        if component["orient"] not in ALLOWED_ORIENTATIONS:
            failures.append(f"{label} orientation {component['orient']} is neither R0 (N) nor MX (FS)")
        x0, y0, x1, y1 = box
        if x0 < core[0] - GRID_UM or y0 < core[1] - GRID_UM or x1 > core[2] + GRID_UM or y1 > core[3] + GRID_UM:
            failures.append(f"{label} lies outside the core")
        if not on_grid(x0, GRID_UM) or not on_grid(y0, GRID_UM):
            failures.append(f"{label} is off the manufacturing grid")
        if not on_grid(x0, SITE_UM, core[0]) or not on_grid(y0, ROW_UM, core[1]):
            failures.append(f"{label} at ({x0:.3f}, {y0:.3f}) is off the site and row grid")
        halo = component["halo"]
        if not halo or min(halo) < MIN_HALO_UM:
            failures.append(f"{label} has no keep-out of {MIN_HALO_UM} um on every side")

    # spacing: abutted, back to back, or a channel
    names = sorted(name for name, box in boxes.items() if box)
    for index, first in enumerate(names):
        a = boxes[first]
        for second in names[index + 1:]:
            b = boxes[second]
            x_gap = max(b[0] - a[2], a[0] - b[2])
            y_gap = max(b[1] - a[3], a[1] - b[3])
            if x_gap < -GRID_UM and y_gap < -GRID_UM:
                failures.append(f"{short_name(first)} overlaps {short_name(second)}")
            elif x_gap < 0 and ABUTTED_UM <= y_gap < MIN_CHANNEL_UM:
                failures.append(f"{short_name(first)} and {short_name(second)} are {y_gap:.1f} um apart, under {MIN_CHANNEL_UM} um")
            elif y_gap < 0 and ABUTTED_UM <= x_gap < MIN_CHANNEL_UM:
                failures.append(f"{short_name(first)} and {short_name(second)} are {x_gap:.1f} um apart, under {MIN_CHANNEL_UM} um")

    # regions of the plan
    by_label = {short_name(name): box for name, box in boxes.items() if box}
    for label in NORTH_ROW:
        box = by_label.get(label)
        if box and core[3] - box[3] > ABUTTED_UM:
            failures.append(f"{label} is not on the north edge")
    form = arrangement(by_label, core)
    if form is None:
        failures.append("u_xform0 and u_xform1 stand neither at the foot of the tower nor as a south pair west of it")
    tower, south_pair = form or (TOWER, [])
    tops = []
    for label in tower:
        box = by_label.get(label)
        if box and not on_east_edge(box, core):
            failures.append(f"{label} is not on the east edge")
        if box:
            tops.append((label, box[3]))
    if [label for label, _ in sorted(tops, key=lambda item: -item[1])] != [label for label, _ in tops]:
        failures.append("the tower is not in the order " + ", ".join(tower) + " from north to south")
    if south_pair:
        failures += check_south_pair(design, boxes, by_label, tower, core)

    # standard cells stay out of the keep-outs
    intruders = 0
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13_") or component["x"] is None:
            continue
        for macro, box in boxes.items():
            halo = design["components"][macro]["halo"] or [0, 0, 0, 0]
            if box and box[0] - halo[0] < component["x"] < box[2] + halo[2] - SITE_UM \
                    and box[1] - halo[1] < component["y"] < box[3] + halo[3] - ROW_UM:
                intruders += 1
    if intruders:
        failures.append(f"{intruders} standard cells lie inside macro keep-outs")
    return failures


def check_south_pair(design, boxes, by_label, tower, core):
    failures = []
    upper, lower = (by_label[label] for label in TRANSFORM_PAIR)
    orients = {short_name(name): design["components"][name]["orient"] for name in boxes}
    if orients[TRANSFORM_PAIR[0]] != "FS" or orients[TRANSFORM_PAIR[1]] != "N":
        failures.append(f"south pair is {orients[TRANSFORM_PAIR[0]]} over {orients[TRANSFORM_PAIR[1]]}, "
                        "not MX (FS) over R0 (N) with the lower one's pins facing south")
    if not (0 <= upper[1] - lower[3] < ABUTTED_UM and min(upper[2], lower[2]) > max(upper[0], lower[0])):
        failures.append(f"{TRANSFORM_PAIR[0]} does not stand back to back over {TRANSFORM_PAIR[1]}")
    west = min(by_label[label][0] for label in tower if label in by_label) - max(upper[2], lower[2])
    if west < MIN_CHANNEL_UM:
        failures.append(f"south pair is {west:.1f} um west of the tower, under {MIN_CHANNEL_UM} um")
    foot = lower[1] - core[1]
    if foot < MIN_CHANNEL_UM:
        failures.append(f"south pair stands {foot:.1f} um above the core's foot, under {MIN_CHANNEL_UM} um")
    return failures


def pin_edge(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, west):
    failures = []
    die = design["die"]
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        expected = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if expected is None:
            failures.append(f"pin {name} belongs to no interface")
        elif pin_edge(pin, die) != expected:
            failures.append(f"pin {name} is on the {pin_edge(pin, die)} edge, not the {expected}")
        if not pin["layers"] <= SIGNAL_LAYERS:
            failures.append(f"pin {name} is on {sorted(pin['layers'])}, outside Metal1..Metal5")
    clock = design["pins"].get("clk_core")
    if clock and clock["x"] is not None and math.hypot(clock["x"] - die[0], clock["y"] - die[1]) > CLOCK_CORNER_UM:
        failures.append(f"clk_core is not within {CLOCK_CORNER_UM} um of the south-west corner")
    if west is not None:
        outputs = [pin for name, pin in design["pins"].items() if name.startswith("out_") and pin["x"] is not None]
        if not outputs or any(not west - 300.0 < pin["x"] < west for pin in outputs):
            failures.append("the output stream pins are not on the north edge just west of the tower")
    supplies = [name for name, pin in design["pins"].items() if pin["special"]]
    for name in ("VDD", "VSS"):
        if name not in supplies or design["pins"][name]["layers"] != {SUPPLY_PIN_LAYER}:
            failures.append(f"supply pin {name} is not on {SUPPLY_PIN_LAYER} alone")
    return failures


def connectivity(design):
    """Maps each instance pin and port to its net, and each net to its driver and loads."""
    pin_net, loads, drivers = {}, {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    for net, terms in loads.items():
        for inst, pin in terms:
            master = design["components"].get(inst, {}).get("master", "")
            if inst == "PIN" and net in design["pins"] and not design["pins"][net]["special"]:
                drivers.setdefault(net, (inst, pin))
            elif pin in ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO") and master:
                drivers[net] = (inst, pin)
    return pin_net, loads, drivers


def follow_buffers(design, loads, pin_net, net, depth=0):
    """Loads of a net, through buffers, delay cells and inverters that repair inserted."""
    found = []
    for inst, pin in loads.get(net, []):
        master = design["components"].get(inst, {}).get("master", "")
        if BUFFER_CELLS.match(master) and pin == "A" and depth < 64:
            found += follow_buffers(design, loads, pin_net, pin_net.get((inst, "X")), depth + 1)
        elif INVERTER_CELLS.match(master) and pin == "A" and depth < 64:
            found += follow_buffers(design, loads, pin_net, pin_net.get((inst, "Y")), depth + 1)
        else:
            found.append((inst, pin))
    return found


def clock_source(design, pin_net, drivers, inst):
    """The clock port behind a flop, through gates, buffers and pairs of inverters."""
    net = pin_net.get((inst, "CLK"))
    inversions = 0
    for _ in range(64):
        if net is None or net not in drivers:
            return None
        source, pin = drivers[net]
        if source == "PIN":
            return pin if inversions % 2 == 0 else f"{pin} inverted"
        master = design["components"][source]["master"]
        inversions += bool(INVERTER_CELLS.match(master))
        net = pin_net.get((source, "CLK")) or pin_net.get((source, "A"))
    return None


def check_scan(design):
    failures = []
    pin_net, loads, drivers = connectivity(design)
    flops = {name for name, component in design["components"].items() if component["master"].startswith("sg13g2_sdf")}
    plain = [name for name, component in design["components"].items() if re.match(r"sg13g2_(df|dlh|dll)", component["master"])]
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    seen = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while net is not None:
            targets = follow_buffers(design, loads, pin_net, net)
            scan_inputs = [inst for inst, pin in targets if pin == "SCD"]
            ports = [pin for inst, pin in targets if inst == "PIN"]
            if f"scan_out[{index}]" in ports and not scan_inputs:
                break
            if len(scan_inputs) != 1:
                failures.append(f"chain {index} forks or breaks after {len(chain)} flops")
                chain = None
                break
            inst = scan_inputs[0]
            if inst in seen or inst in chain:
                failures.append(f"chain {index} meets {inst} a second time")
                chain = None
                break
            chain.append(inst)
            net = pin_net.get((inst, "Q"))
        if not chain:
            if chain is not None:
                failures.append(f"chain {index} from scan_in[{index}] has no flops or never reaches scan_out[{index}]")
            continue
        seen.update(chain)
        clocks = {clock_source(design, pin_net, drivers, inst) for inst in chain}
        if clocks != {clock}:
            failures.append(f"chain {index} is clocked by {sorted(str(item) for item in clocks)}, not {clock} alone")
        for end in (chain[0], chain[-1]):
            if ".stage" in end:
                failures.append(f"chain {index} ends on synchronizer stage {end}")
        print(f"  chain {index}: {len(chain)} flops on {clock}")
    missing = flops - seen
    if missing:
        failures.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")

    failures += check_scan_enable(design, pin_net, loads, drivers, flops)
    return failures


def check_scan_enable(design, pin_net, loads, drivers, flops):
    failures = []
    enable_net = pin_net.get(("PIN", "scan_en"))
    reached = {inst for inst, pin in follow_buffers(design, loads, pin_net, enable_net) if pin == "SCE"} if enable_net else set()
    # The clock gates of release 1.2 take scan_en on their SCE pins too, where 1.1's took test_mode.
    print(f"  scan_en: {len(reached & flops)} scan flops, {len(reached - flops)} clock gates")
    if reached & flops != flops:
        failures.append(f"scan_en reaches {len(reached & flops)} of {len(flops)} scan enables")
    widest = max((sum(1 for term in terms if term[0] != "PIN" and term != drivers.get(net)) for net, terms in loads.items()
                  if any(pin == "SCE" for _, pin in terms)), default=0)
    if widest > FANOUT_LIMIT:
        failures.append(f"a net of the scan enable tree drives {widest} pins, over {FANOUT_LIMIT}")
    return failures


def check_settings(settings):
    failures = []
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        failures.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')!r}, not Metal5")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        failures.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')!r}, not one of Metal1..Metal5")
    return failures


def placed_utilization(design, sizes, core):
    area = 0.0
    for component in design["components"].values():
        if component["master"] not in sizes:
            raise InputError(f"no LEF size for {component['master']}")
        if re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def report(name, failures):
    print(f"{'PASS' if not failures else 'FAIL'} {name}")
    for failure in failures:
        print(f"  {failure}")
    return not failures


def lef_paths():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    return [platform / "sg13g2_stdcell.lef"] + sorted(sram.glob("RM_IHPSG13_*.lef"))


def run(def_path, config_path, outline_path):
    design = read_def(def_path)
    settings = read_config(config_path)
    outline = read_outline(outline_path)
    sizes = read_lef_sizes(lef_paths())
    core = core_box(design, outline)
    passed = [
        report("outline", check_outline(design, outline, settings)),
        report("macros", check_macros(design, sizes, core)),
        report("pins", check_pins(design, tower_west(macro_boxes(design, sizes), core))),
        report("routing layers", check_settings(settings)),
    ]
    print("scan chains:")
    passed.append(report("scan", check_scan(design)))
    print(f"placed utilization {placed_utilization(design, sizes, core):.1f}% (cells, repair and macros over the core)")
    return all(passed)


def self_test(cases):
    """The checks must fail on bad inputs, committed or built here, and pass on their repaired copies."""
    sizes = read_lef_sizes(lef_paths())
    results = []

    design = read_def(cases / "check_floorplan_rotated.def")
    core = (design["die"][0] + 10.08, design["die"][1] + 11.34, design["die"][2] - 10.08, design["die"][3] - 11.34)
    failures = check_macros(design, sizes, core)
    results.append(any("orientation E" in failure for failure in failures))
    print(f"{'PASS' if results[-1] else 'FAIL'} rotated macro is found: {failures}")
    for component in design["components"].values():
        if component["orient"] == "E":
            component["orient"] = "N"
    failures = check_macros(design, sizes, core)
    results.append(not any("orientation" in failure for failure in failures))
    print(f"{'PASS' if results[-1] else 'FAIL'} repaired copy passes the orientation check: {failures}")

    # compact outline, macros as its floorplan placed them
    core = (10.08, 11.34, 2111.52, 1402.38)
    compact = {
        "u_poly.u_hist0": ("2P_256x32", 10.08, 1262.52, "N"),
        "u_poly.u_coef0": ("1P_256x16", 716.16, 1281.42, "N"),
        "u_poly.u_coef1": ("1P_256x16", 956.16, 1281.42, "N"),
        "u_poly.u_hist1": ("2P_256x32", 109.92, 979.02, "FS"),
        "u_poly.u_hist2": ("2P_256x32", 109.92, 835.38, "N"),
        "u_poly.u_coef2": ("1P_256x16", 816.48, 994.14, "FS"),
        "u_stereo.u_dec0": ("1P_256x64", 1303.20, 1281.42, "N"),
        "u_stereo.u_dec1": ("1P_256x64", 1303.20, 1001.70, "FS"),
        "u_rds.u_dec2": ("1P_256x64", 1303.20, 876.96, "N"),
        "u_stereo.u_loop1": ("1P_64x64", 1303.20, 650.16, "FS"),
        "u_disc.u_loop0": ("1P_64x64", 1303.20, 582.12, "N"),
        "u_binbuf.u_bin0": ("2P_256x32", 1384.80, 287.28, "FS"),
        "u_binbuf.u_bin1": ("2P_256x32", 1384.80, 143.64, "N"),
        "u_xform.u_xform0": ("1P_64x64", 358.08, 211.68, "FS"),
        "u_xform.u_xform1": ("1P_64x64", 358.08, 143.64, "N"),
    }

    def compact_design(**moves):
        design = {"die": (0.0, 0.0, 2121.60, 1413.72), "components": {}}
        for name, (size, x, y, orient) in compact.items():
            x, y, orient = moves.get(short_name(name), (x, y, orient))
            design["components"][f"{name}.u_macro"] = {"master": f"RM_IHPSG13_{size}_c2_bm_bist", "status": "FIXED",
                                                        "x": x, "y": y, "orient": orient, "halo": [10.0] * 4}
        return design

    def expect(found, text, failures):
        results.append(found)
        print(f"{'PASS' if found else 'FAIL'} {text}: {failures}")

    failures = check_macros(compact_design(), sizes, core)
    expect(not failures, "compact tower of seven with the transform pair to the south-west passes", failures)
    failures = check_macros(compact_design(u_xform0=(1303.20, 211.68, "FS"), u_xform1=(1303.20, 143.64, "N")), sizes, core)
    expect(any("overlaps u_xform0" in failure for failure in failures), "south pair on the east edge is found", failures)
    failures = check_macros(compact_design(u_xform0=(1303.20, 211.68, "FS")), sizes, core)
    expect(any("neither at the foot" in failure for failure in failures), "transform pair split between the forms is found",
           failures)
    failures = check_macros(compact_design(u_xform0=(448.32, 211.68, "FS"), u_xform1=(448.32, 143.64, "N")), sizes, core)
    expect(any("70.4 um west of the tower" in failure for failure in failures), "south pair 70.4 um from the tower is found",
           failures)
    failures = check_macros(compact_design(u_xform0=(358.08, 154.98, "FS"), u_xform1=(358.08, 86.94, "N")), sizes, core)
    expect(any("75.6 um above the core's foot" in failure for failure in failures), "south pair 75.6 um above the foot is found",
           failures)
    failures = check_macros(compact_design(u_xform0=(358.08, 211.68, "N"), u_xform1=(358.08, 143.64, "FS")), sizes, core)
    expect(any("not MX (FS) over R0 (N)" in failure for failure in failures), "south pair facing inwards is found", failures)
    failures = check_macros(compact_design(u_xform0=(358.08, 219.24, "FS")), sizes, core)
    expect(any("back to back" in failure for failure in failures), "south pair 11.2 um apart is found", failures)
    failures = check_macros(compact_design(u_loop1=(1303.20, 582.12, "FS"), u_loop0=(1303.20, 650.16, "N")), sizes, core)
    expect(any("tower is not in the order u_dec0" in failure for failure in failures),
           "compact tower with u_loop0 over u_loop1 is found", failures)

    design = read_def(cases / "check_floorplan_pin_edge.def")
    failures = check_pins(design, None)
    results.append(any("fe_valid is on the east edge" in failure for failure in failures))
    print(f"{'PASS' if results[-1] else 'FAIL'} front-end pin on the east edge is found: {failures}")
    design["pins"]["fe_valid"]["x"] = design["die"][0]
    failures = check_pins(design, None)
    results.append(not failures)
    print(f"{'PASS' if results[-1] else 'FAIL'} repaired copy passes the pin check: {failures}")

    outline = {"utilization pct": "51.3", "core width um": "2317.44", "core height um": "1546.02",
               "core margin um": "10.08 11.34"}
    design = {"die": (0.0, 0.0, 2337.60, 1568.70)}
    frozen = {"FLOOR_UTILIZATION": "53", "FLOOR_ASPECT": "1.5",
              "FLOOR_CORE_WIDTH": "2317.44", "FLOOR_CORE_HEIGHT": "1546.02"}
    failures = check_outline(design, outline, dict(frozen, FLOOR_CORE_WIDTH="2300.00"))
    results.append(any("not the frozen" in failure for failure in failures))
    print(f"{'PASS' if results[-1] else 'FAIL'} a core other than the frozen outline is found: {failures}")
    failures = check_outline(design, dict(outline, **{"utilization pct": "54.0"}), frozen)
    results.append(any("over the starting" in failure for failure in failures))
    print(f"{'PASS' if results[-1] else 'FAIL'} utilization over the starting figure is found: {failures}")
    failures = check_outline(design, outline, frozen)
    results.append(not any("frozen" in failure or "utilization" in failure for failure in failures))
    print(f"{'PASS' if results[-1] else 'FAIL'} the frozen outline at 51.3% passes: {failures}")

    failures = check_settings({"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "TopMetal1"})
    results.append(bool(failures))
    print(f"{'PASS' if results[-1] else 'FAIL'} signals up to TopMetal1 are found: {failures}")

    # settings of an outline that includes release 1.x's
    with tempfile.TemporaryDirectory() as folder:
        Path(folder, "config.mk").write_text("export FLOOR_UTILIZATION = 53\nexport FLOOR_ASPECT = 1.5\n"
                                             "export MAX_ROUTING_LAYER = Metal5\n")
        Path(folder, "compact.mk").write_text("export FLOOR_UTILIZATION = 70\n"
                                              "include $(dir $(lastword $(MAKEFILE_LIST)))config.mk\n"
                                              "export MAX_ROUTING_LAYER = TopMetal1\n")
        settings = read_config(Path(folder, "compact.mk"))
        expect(settings == {"FLOOR_UTILIZATION": "53", "FLOOR_ASPECT": "1.5", "MAX_ROUTING_LAYER": "TopMetal1"},
               "included settings come first and the including file's override them", settings)
        Path(folder, "compact.mk").write_text("include $(PLATFORM_DIR)/config.mk\n")
        try:
            read_config(Path(folder, "compact.mk"))
            expect(False, "an include that cannot be followed is found", "read")
        except InputError as error:
            expect(True, "an include that cannot be followed is found", error)

    # a flop on test_mode instead of scan_en, beside a clock gate on scan_en
    design = {"components": {"flop0": {"master": "sg13g2_sdfrbpq_1"}, "flop1": {"master": "sg13g2_sdfrbpq_1"},
                             "gate0": {"master": "sg13g2_slgcp_1"}, "buffer0": {"master": "sg13g2_buf_4"}},
              "pins": {"scan_en": {"special": False}, "test_mode": {"special": False}},
              "nets": {"scan_en": [("PIN", "scan_en"), ("buffer0", "A")],
                       "scan_en_tree": [("buffer0", "X"), ("flop0", "SCE"), ("gate0", "SCE")],
                       "test_mode": [("PIN", "test_mode"), ("flop1", "SCE")]}}
    failures = check_scan_enable(design, *connectivity(design), {"flop0", "flop1"})
    expect(any("reaches 1 of 2" in failure for failure in failures), "scan flop off the scan enable tree is found", failures)
    design["nets"]["scan_en_tree"].append(design["nets"].pop("test_mode")[1])
    failures = check_scan_enable(design, *connectivity(design), {"flop0", "flop1"})
    expect(not failures, "repaired copy with a clock gate on scan_en passes", failures)
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--config", help="the flow's config.mk")
    parser.add_argument("--outline", help="outline report of the floorplan step")
    parser.add_argument("--self-test", action="store_true", help="run on the bad inputs in tests/cases and built-in ones")
    args = parser.parse_args()
    try:
        if args.self_test:
            ok = self_test(Path(__file__).resolve().parent.parent / "tests/cases")
        else:
            if not (args.def_path and args.config and args.outline):
                parser.error("--def, --config and --outline are needed")
            ok = run(args.def_path, args.config, args.outline)
    except InputError as error:
        print(f"FAIL input: {error}")
        ok = False
    if args.self_test:
        print("self-test passed: the checks fail on the bad inputs" if ok else "self-test FAILED")
    else:
        print("floorplan check passed" if ok else "floorplan check FAILED")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
