#!/usr/bin/env python3
"""Hold the spare cells of a DEF to their mix, their ties and their reach to every register."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import CELL_LEFS, MACRO_LEFS, PLATFORM, Checks, read_lef_macros
from check_slices import read_def

REGISTER = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(HI|LO)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def read_pin_directions(paths):
    """Direction of each signal pin of every macro."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
                pin = None
            elif words[:2] == ["END", pin]:
                pin = None
    return directions


def family(master):
    return FLAVOUR.sub("", master)


def regions(layout, sizes):
    """Lane columns (x span) from the banks, and the top of the southern band."""
    columns = defaultdict(list)
    for name, (master, _, x, y, orient) in layout.components.items():
        lane = re.search(r"lane_?\[?(\d+)\]?[./]", name)
        if master == "fakeram7_256x256" and lane and x is not None:
            width, height = sizes[master]
            columns[int(lane.group(1))].append((x / layout.dbu, y / layout.dbu, width, height))
    spans = {lane: (min(b[0] for b in boxes), max(b[0] + b[2] for b in boxes))
             for lane, boxes in columns.items()}
    band_top = min((b[1] for boxes in columns.values() for b in boxes), default=math.inf)
    return spans, band_top


def region_of(x, y, spans, band_top):
    if y < band_top:
        return "southern band"
    for lane, (west, east) in sorted(spans.items()):
        if west <= x <= east:
            return f"lane {lane}"
    return "elsewhere"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--cells", required=True,
                        help="mix of one cluster, as SPARE_CELLS gives it: FAMILY:COUNT ...")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest distance (um) from a register to the nearest spare cell")
    parser.add_argument("--vt", default="R", help="flavour of every spare (SL, L or R)")
    parser.add_argument("--share", type=float, nargs=2, default=(0.8, 1.2), metavar=("MIN", "MAX"),
                        help="spares and their ties as a percentage of the other standard cells")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    mix = Counter()
    for entry in args.cells.split():
        name, _, count = entry.partition(":")
        if not count.isdigit() or int(count) < 1:
            sys.exit(f"check_spares: '{entry}' in --cells is not FAMILY:COUNT")
        mix[name] += int(count)

    lefs = [PLATFORM / "lef" / name for name in CELL_LEFS + MACRO_LEFS]
    sizes, _ = read_lef_macros(lefs)
    directions = read_pin_directions(lefs)
    layout = read_def(args.def_file)
    cluster_name = re.compile(re.escape(args.prefix) + r"(\d+)_")
    checks = Checks()

    # SPARES AND CLUSTERS
    spares = {name: entry for name, entry in layout.components.items() if name.startswith(args.prefix)}
    others = [entry[0] for name, entry in layout.components.items()
              if name not in spares and FLAVOUR.search(entry[0])
              and not entry[0].startswith(("FILLER", "TAPCELL", "DECAP"))]
    clusters = defaultdict(list)
    unnamed = []
    for name, entry in spares.items():
        match = cluster_name.match(name)
        if match:
            clusters[int(match.group(1))].append((name, entry))
        else:
            unnamed.append(name)
    kinds = Counter(family(entry[0]) for entry in spares.values())
    print(f"{'kind':<10}{'cells':>7}")
    for kind in sorted(kinds):
        print(f"{kind:<10}{kinds[kind]:>7}")
    print(f"{'all':<10}{len(spares):>7} in {len(clusters)} clusters")

    checks.expect(len(spares) > 0 and not unnamed,
                  f"spares: {len(spares)} cells named {args.prefix}*, {len(unnamed)} without a cluster number")
    share = 100.0 * len(spares) / max(len(others), 1)
    checks.expect(args.share[0] <= share <= args.share[1],
                  f"spares: {share:.2f}% of {len(others)} other standard cells "
                  f"({args.share[0]:g} to {args.share[1]:g}%)")
    wrong_mix = []
    for number, members in sorted(clusters.items()):
        logic = Counter(family(entry[0]) for _, entry in members if not TIE.match(entry[0]))
        ties = sum(1 for _, entry in members if TIE.match(entry[0]))
        if logic != mix or not 1 <= ties <= 2:
            wrong_mix.append(f"cluster {number}")
    checks.expect(bool(clusters) and not wrong_mix,
                  f"clusters: each holds {sum(mix.values())} cells as --cells gives them and one or two ties"
                  + ("" if not wrong_mix else ": not " + ", ".join(wrong_mix[:6])))
    off_flavour = sorted(name for name, entry in spares.items()
                         if not entry[0].endswith(f"_ASAP7_75t_{args.vt}"))
    checks.expect(not off_flavour, f"flavour: every spare in {args.vt} ({len(off_flavour)} not)"
                  + ("" if not off_flavour else ", such as " + off_flavour[0]))
    unknown = sorted({entry[0] for entry in spares.values() if entry[0] not in directions})
    checks.expect(not unknown, f"masters: every spare's master in the kit's LEF ({len(unknown)} not)")

    # TIES AND OPEN OUTPUTS
    # A spare that a fix took has every input off its tie net and its output driving a
    # load. Every other spare keeps its ties and an open output, so a spare that is
    # neither is half wired.
    pin_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    tie_nets = set()
    for net, terms in layout.nets.items():
        drivers = [(inst, pin) for inst, pin in terms if inst != "PIN"
                   and directions.get(layout.components.get(inst, ("",))[0], {}).get(pin) == "OUTPUT"]
        if len(drivers) == 1 and TIE.match(layout.components[drivers[0][0]][0]):
            tie_nets.add(net)
    used = {}
    half_used = []
    for name, entry in sorted(spares.items()):
        if TIE.match(entry[0]):
            continue
        pins = directions.get(entry[0], {})
        inputs = [pin_net.get((name, pin)) for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin_net.get((name, pin)) for pin, direction in pins.items() if direction == "OUTPUT"]
        tied = [net in tie_nets for net in inputs]
        driving = [net is not None and len(layout.nets[net]) > 1 for net in outputs]
        if any(driving) or not all(tied):
            if any(tied) or not all(driving) or any(net is None for net in inputs):
                half_used.append(name)
            used[name] = entry
    unused = {name: entry for name, entry in spares.items() if name not in used}
    used_kinds = Counter(family(entry[0]) for entry in used.values())
    print(f"\n{'kind':<10}{'used':>7}{'left':>7}")
    for kind in sorted(kinds):
        print(f"{kind:<10}{used_kinds[kind]:>7}{kinds[kind] - used_kinds[kind]:>7}")
    for name in sorted(used):
        print(f"used {name}")
    checks.expect(not half_used, f"wiring: every spare untouched (inputs on tie nets, output open) or "
                  f"wired whole (every input off its tie, the output driving a load) "
                  f"({len(half_used)} not" + (")" if not half_used else f", such as {half_used[0]})"))

    # REACH
    # Only unused spares count. They are bucketed by squares of the reach, so a register
    # looks at nine buckets and only one beyond the reach is measured against every spare.
    step = args.reach * layout.dbu
    buckets = defaultdict(list)
    for name, entry in unused.items():
        if TIE.match(entry[0]):
            continue
        if entry[2] is not None:
            buckets[(int(entry[2] // step), int(entry[3] // step))].append((entry[2], entry[3], name))
    every = [point for points in buckets.values() for point in points]
    spans, band_top = regions(layout, sizes)
    worst = defaultdict(lambda: (0.0, "", ""))
    far = []
    registers = 0
    for name, (master, _, x, y, _) in layout.components.items():
        if not REGISTER.match(master) or name in spares or x is None:
            continue
        registers += 1
        column, line = int(x // step), int(y // step)
        near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in buckets.get((column + dx, line + dy), ())]
        best = min(((math.hypot(x - px, y - py), spare) for px, py, spare in near), default=None)
        if best is None or best[0] > step:
            best = min(((math.hypot(x - px, y - py), spare) for px, py, spare in every),
                       default=(math.inf, "none"))
        distance = best[0] / layout.dbu
        region = region_of(x / layout.dbu, y / layout.dbu, spans, band_top)
        if distance >= worst[region][0]:
            worst[region] = (distance, name, best[1])
        if distance > args.reach:
            far.append(name)
    print(f"\n{'region':<16}{'worst um':>9}  register, nearest unused spare")
    for region in sorted(worst):
        distance, name, spare = worst[region]
        print(f"{region:<16}{distance:>9.1f}  {name}, {spare}")
    checks.expect(registers > 0 and not far,
                  f"reach: {registers} registers within {args.reach:g} um of an unused spare cell ({len(far)} not"
                  + (")" if not far else f", such as {far[0]})"))
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
