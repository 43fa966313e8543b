#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from check_slices import read_def

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram7_256x256.lef", "fakeram7_64x256.lef"]
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
WEST_PORTS = re.compile(r"^(in_valid|in_data\[\d+\]|in_ready|rst_n)$")
EAST_PORTS = re.compile(r"^(out_valid|out_data\[\d+\]|out_ready)$")
SOUTH_PORTS = re.compile(r"^(clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
FIRST_STAGE = re.compile(r"sync.*stage1")


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def expect(self, condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if condition:
            self.passed += 1
        else:
            self.failed += 1


def read_lef_macros(paths):
    """Size of every macro, and the centre of each signal pin of the block macros."""
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if "CLASS BLOCK" not in body:
                continue
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                if "USE SIGNAL" not in pin_body:
                    continue
                rect = re.search(r"LAYER (\S+) ;\s+RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)
                layer, x0, y0, x1, y1 = rect.groups()
                pins[name][pin_name] = (layer, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
    return sizes, pins


def settings_from(pairs):
    settings = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        settings[name] = value
    return settings


def figures(settings, name, count=1):
    """A setting of the flow as a list of numbers; a missing or malformed one stops the check."""
    try:
        values = [float(word) for word in settings[name].split()]
    except (KeyError, ValueError):
        sys.exit(f"check_floorplan: setting {name} is missing or not numeric")
    if len(values) != count:
        sys.exit(f"check_floorplan: setting {name} has {len(values)} values, not {count}")
    return values


def to_dbu(layout, value):
    return round(value * layout.dbu)


def box(layout, sizes, name):
    master, _, x, y, orient = layout.components[name]
    width, height = sizes[master]
    x, y = x / layout.dbu, y / layout.dbu
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-9 and b[0] < a[2] - 1e-9 and a[1] < b[3] - 1e-9 and b[1] < a[3] - 1e-9


def check_outline(checks, layout, sizes, macros, settings):
    die = tuple(to_dbu(layout, value) for value in figures(settings, "DIE_AREA", 4))
    checks.expect(layout.die == die, "outline: die " + " ".join(f"{v / layout.dbu:g}" for v in layout.die)
                  + " um (fixed " + " ".join(f"{v / layout.dbu:g}" for v in die) + ")")

    rows = layout.rows
    site_height = min(b - a for a, b in zip(sorted({r[2] for r in rows}),
                                             sorted({r[2] for r in rows})[1:]) if b > a)
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[4] * r[5] for r in rows), max(r[2] for r in rows) + site_height)
    fixed_core = tuple(to_dbu(layout, value) for value in figures(settings, "CORE_AREA", 4))
    checks.expect(core == fixed_core, "outline: core rows " + " ".join(f"{v / layout.dbu:g}" for v in core)
                  + " um (fixed " + " ".join(f"{v / layout.dbu:g}" for v in fixed_core) + ")")
    core = tuple(v / layout.dbu for v in core)
    width, height = core[2] - core[0], core[3] - core[1]

    # Fill, which a routed layout carries, is free space.
    area = defaultdict(float)
    for name, (master, status, x, y, orient) in layout.components.items():
        if master.startswith("FILLER"):
            continue
        w, h = sizes.get(master, (0.0, 0.0))
        kind = "macro" if name in macros else ("tap" if master.startswith("TAPCELL") else "cell")
        area[kind] += w * h
    utilization = 100.0 * (area["macro"] + area["cell"] + area["tap"]) / (width * height)
    target = figures(settings, "CORE_UTILIZATION")[0]
    checks.expect(abs(utilization - target) <= 5.0,
                  f"utilization: {utilization:.1f}% of the core (target {target:g}% within 5 points); "
                  f"macros {area['macro']:.0f} um2, cells {area['cell']:.0f} um2, taps {area['tap']:.0f} um2")
    unplaced = [name for name, entry in layout.components.items() if entry[2] is None]
    checks.expect(not unplaced, f"placement: {len(unplaced)} instances unplaced")
    return core


def check_macros(checks, layout, sizes, macro_pins, macros, core, settings):
    banks = defaultdict(list)
    stores = []
    for name in macros:
        master = layout.components[name][0]
        lane = re.search(r"lane_?\[?(\d+)\]?[./]", name)
        if master == "fakeram7_256x256" and lane:
            banks[int(lane.group(1))].append(name)
        else:
            stores.append(name)

    # Fixed places. Lane banks: the first two by name up the west side in MY, the last two
    # up the east side in R0. Stores on the core's south edge: reference, history 0, history 1.
    pitch = figures(settings, "LANE_PITCH")[0]
    lower, upper = figures(settings, "BANK_Y", 2)
    store_x = figures(settings, "BAND_STORE_X", 3)
    bank_width = sizes["fakeram7_256x256"][0]
    columns = round((core[2] - core[0]) / pitch)
    checks.expect(sorted(banks) == list(range(columns)) and all(len(banks[lane]) == 4 for lane in banks),
                  f"lanes: {len(banks)} lanes of {', '.join(str(len(banks[lane])) for lane in sorted(banks))} "
                  f"banks (fixed: {columns} of 4)")
    fixed = {}
    for lane in sorted(banks):
        west = core[0] + lane * pitch
        east = west + pitch - bank_width
        for name, x, y, orient in zip(sorted(banks[lane]), (west, west, east, east),
                                      (lower, upper, lower, upper), ("MY", "MY", "R0", "R0")):
            fixed[name] = (x, y, orient)
    history = sorted(name for name in stores if "hist" in name)
    reference = [name for name in stores if "ref" in name]
    checks.expect(len(history) == 2 and len(reference) == 1 and len(stores) == 3,
                  f"stores: {len(reference)} reference and {len(history)} history stores "
                  f"among {len(stores)} (1 and 2 among 3)")
    for name, x, orient in zip(reference + history, store_x, ("MY", "MY", "R0")):
        fixed[name] = (x, core[1], orient)
    for name in sorted(macros):
        master, status, x, y, orient = layout.components[name]
        if name not in fixed:
            checks.expect(False, f"{name}: {master} has no fixed place")
            continue
        fixed_x, fixed_y, fixed_orient = fixed[name]
        checks.expect((x, y) == (to_dbu(layout, fixed_x), to_dbu(layout, fixed_y))
                      and ORIENT.get(orient) == fixed_orient,
                      f"{name}: ({x / layout.dbu:.3f}, {y / layout.dbu:.3f}) {ORIENT.get(orient)} "
                      f"(fixed ({fixed_x:.3f}, {fixed_y:.3f}) {fixed_orient})")

    channel_min = figures(settings, "LANE_CHANNEL_MIN")[0]
    for lane in sorted(banks):
        boxes = [box(layout, sizes, name) for name in sorted(banks[lane])]
        if len(boxes) != 4:
            continue
        channel = min(boxes[2][0], boxes[3][0]) - max(boxes[0][2], boxes[1][2])
        checks.expect(channel >= channel_min - 1e-6,
                      f"lane {lane}: channel {channel:.3f} um (at least {channel_min:g})")
        top = max(b[3] for b in boxes)
        checks.expect(abs(top - core[3]) < 0.01, f"lane {lane}: banks flush with the core's north edge")

    # Grid, tracks and overlaps
    offset, step = layout.tracks[("M4", "Y")]
    grid = int(0.001 * layout.dbu) or 1
    for name in sorted(macros):
        master, status, x, y, orient = layout.components[name]
        off_grid = x % grid or y % grid
        off_track = [pin for pin, (layer, _, pin_y) in macro_pins[master].items()
                     if layer == "M4" and (y + round(pin_y * layout.dbu) - offset) % step]
        checks.expect(status in ("FIXED", "FIRM", "LOCKED") and not off_grid and not off_track,
                      f"{name}: {status}, on the manufacturing grid, "
                      f"{len(off_track)} M4 pins off the tracks")
    boxes = {name: box(layout, sizes, name) for name in macros}
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    checks.expect(not clashes, f"macros: {len(clashes)} overlapping pairs")
    return boxes


def check_keepouts(checks, layout, sizes, macros, boxes, settings):
    halo_x = figures(settings, "MACRO_HALO_X")[0]
    halo_y = figures(settings, "MACRO_HALO_Y")[0]
    grown = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in boxes.values()]
    inside = 0
    for name, (master, status, x, y, orient) in layout.components.items():
        if name in macros or x is None or master.startswith("TAPCELL"):
            continue
        cell = box(layout, sizes, name)
        if any(overlaps(cell, keepout) for keepout in grown):
            inside += 1
    checks.expect(inside == 0, f"keep-outs: {inside} cells within {halo_x:g} x {halo_y:g} um of a macro")


def check_pins(checks, layout, limits, settings):
    die = [v / layout.dbu for v in layout.die]
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    signal_layers = {f"M{i}" for i in range(1, int(top_layer[1:]) + 1)}
    stream_span = figures(settings, "STREAM_PIN_SPAN", 2)
    scan_span = figures(settings, "SCAN_PIN_SPAN", 2)
    wrong = []
    outside = []
    for name, (net, direction, layer, x, y) in sorted(layout.pins.items()):
        if name in ("VDD", "VSS"):
            checks.expect(layer == supply_layer, f"{name}: supply pins on {layer} ({supply_layer})")
            continue
        x, y = x / layout.dbu, y / layout.dbu
        side = ("west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5 else
                "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside")
        expected = ("west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name) else
                    "south" if SOUTH_PORTS.match(name) else None)
        if side != expected or layer not in signal_layers:
            wrong.append(f"{name} on the {side} edge on {layer}")
        if name in ("clk", "rst_n"):
            continue
        position, span = (y, stream_span) if expected in ("west", "east") else (x, scan_span)
        if not span[0] <= position <= span[1]:
            outside.append(f"{name} at {position:.3f}")
    checks.expect(not wrong, f"pins: {len(layout.pins) - 2} on their edges and on signal layers"
                  + ("" if not wrong else ": " + "; ".join(wrong[:8])))
    checks.expect(not outside, f"pins: stream ports within {stream_span[0]:g} to {stream_span[1]:g} um, "
                  f"scan ports within {scan_span[0]:g} to {scan_span[1]:g} um"
                  + ("" if not outside else ": " + "; ".join(outside[:8])))
    # Pins are snapped onto a track, so they may stand up to 0.1 um from the setting.
    for name, index, setting in (("clk", 3, "CLOCK_PIN_X"), ("rst_n", 4, "RESET_PIN_Y")):
        place = layout.pins[name][index] / layout.dbu
        fixed = figures(settings, setting)[0]
        checks.expect(abs(place - fixed) <= 0.1, f"{name}: at {place:.3f} um along its edge (fixed {fixed:g})")


def trace_forward(layout, loads, outputs, net):
    """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
    reached = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        current, parity = todo.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, ()):
            master = layout.components.get(inst, ("",))[0]
            if pin == "SI":
                reached.append((inst, parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                todo.append((outputs.get((inst, "Y")), parity + bool(INVERTER.match(master))))
    return reached


def trace_forward_to_port(layout, loads, outputs, net, port_net):
    """Inversions from a net to a port's net through buffers and inverters, or None."""
    todo = [(net, 0)]
    seen = set()
    while todo:
        current, parity = todo.pop()
        if current == port_net:
            return parity
        if current in seen or current is None:
            continue
        seen.add(current)
        for inst, pin in loads.get(current, ()):
            master = layout.components.get(inst, ("",))[0]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                todo.append((outputs.get((inst, "Y")), parity + bool(INVERTER.match(master))))
    return None


def check_chains(checks, layout, chain_file):
    loads = defaultdict(list)
    outputs = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
            if pin in ("Y", "QN"):
                outputs[(inst, pin)] = net
    port_net = {name: entry[0] for name, entry in layout.pins.items()}

    chains = []
    with open(chain_file) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains.append([])
            elif len(words) == 2:
                chains[-1].append(words[1])
    # Spare flops are tied off and stay out of the chains until a fix takes them.
    flops = sorted(name for name, entry in layout.components.items()
                   if entry[0].startswith("SDFH") and not name.startswith("spare_"))
    plain_flops = [name for name, entry in layout.components.items() if entry[0].startswith("DFFHQN")]
    listed = [name for chain in chains for name in chain]
    ports = len([name for name in layout.pins if name.startswith("scan_in[")])

    checks.expect(not plain_flops, f"scan: {len(flops)} scan flops, {len(plain_flops)} plain flops left")
    checks.expect(len(chains) == ports, f"scan: {len(chains)} chains for {ports} scan_in ports")
    checks.expect(sorted(listed) == flops, f"scan: every scan flop in exactly one chain "
                  f"({len(listed)} listed, {len(set(listed))} distinct)")
    lengths = [len(chain) for chain in chains]
    checks.expect(max(lengths) - min(lengths) <= 2,
                  f"scan: chains of {min(lengths)} to {max(lengths)} flops")
    last_stage = [chain[-1] for chain in chains if FIRST_STAGE.search(chain[-1])]
    checks.expect(not last_stage, f"scan: {len(last_stage)} chains end on a synchronizer's first stage")

    broken = []
    parities = []
    for index, chain in enumerate(chains):
        source = port_net.get(f"scan_in[{index}]")
        parity = 0
        for flop in chain:
            reached = dict(trace_forward(layout, loads, outputs, source)) if source else {}
            if flop not in reached:
                broken.append(f"chain {index} at {flop}")
                break
            parity += reached[flop] + 1
            source = outputs.get((flop, "QN"))
        else:
            sink = port_net.get(f"scan_out[{index}]")
            ends = trace_forward_to_port(layout, loads, outputs, source, sink)
            if ends is None:
                broken.append(f"chain {index} at scan_out[{index}]")
            else:
                parities.append((parity + ends) % 2)
    checks.expect(not broken, f"scan: chains connected from scan_in to scan_out"
                  + ("" if not broken else ": " + "; ".join(broken[:4])))
    if parities:
        print(f"      {parities.count(1)} chains shift out inverted, {parities.count(0)} not")

    # Every scan enable reaches the scan_en port through buffers or pairs of inverters
    pin_net = {}
    drivers = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if pin == "Y":
                drivers[net] = inst
    enable = port_net.get("scan_en")
    stray = 0
    depth = 0
    for flop in flops:
        net = pin_net.get((flop, "SE"))
        steps = 0
        inversions = 0
        while net != enable and net in drivers:
            master = layout.components[drivers[net]][0]
            if not (BUFFER.match(master) or INVERTER.match(master)):
                break
            inversions += bool(INVERTER.match(master))
            net = pin_net.get((drivers[net], "A"))
            steps += 1
        if net != enable or inversions % 2:
            stray += 1
        depth = max(depth, steps)
    checks.expect(stray == 0, f"scan: every SE reaches scan_en through a buffer tree "
                  f"at most {depth} deep ({stray} do not)")


def check_layers(checks, layout, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    setup = (ROOT / "flow" / "setup.tcl").read_text() + (ROOT / "flow" / "floorplan.tcl").read_text()
    signal = set(re.findall(r"set_routing_layers -signal M\d+-(M\d+)", setup))
    checks.expect(signal == {top_layer}, f"routing: signal layers up to {', '.join(sorted(signal))} "
                  f"in the flow ({top_layer})")
    for net in ("VDD", "VSS"):
        layers = layout.special_layers.get(net, set())
        wanted = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
        highest = max(layers, key=lambda layer: int(layer[1:])) if layers else None
        checks.expect(wanted <= layers and highest == supply_layer,
                      f"power grid: {net} on {', '.join(sorted(layers))} (up to {supply_layer})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--chains", required=True, help="scan chain list of the stitch")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting of the flow")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "acq_engine.limits.toml"))
    args = parser.parse_args()

    settings = settings_from(args.set)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    sizes, macro_pins = read_lef_macros([PLATFORM / "lef" / name for name in CELL_LEFS + MACRO_LEFS])
    layout = read_def(args.def_file)
    macros = {name for name, entry in layout.components.items() if entry[0] in macro_pins}

    checks = Checks()
    core = check_outline(checks, layout, sizes, macros, settings)
    boxes = check_macros(checks, layout, sizes, macro_pins, macros, core, settings)
    check_keepouts(checks, layout, sizes, macros, boxes, settings)
    check_pins(checks, layout, limits, settings)
    check_chains(checks, layout, args.chains)
    check_layers(checks, layout, limits)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
