#!/usr/bin/env python3
"""Check that every scripted slice register lies within two rows of its assigned site."""

import argparse
import re
import sys
from dataclasses import dataclass, field


@dataclass
class Layout:
    dbu: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)          # (name, x, y, orient, count, step)
    tracks: dict = field(default_factory=dict)        # (layer, axis) -> (offset, step)
    components: dict = field(default_factory=dict)    # name -> (master, status, x, y, orient)
    pins: dict = field(default_factory=dict)          # name -> (net, direction, layer, x, y)
    nets: dict = field(default_factory=dict)          # name -> [(instance or PIN, pin)]
    special_layers: dict = field(default_factory=dict)  # net -> set of layers


def plain(name):
    return name.replace("\\", "")


def statements(lines):
    """Yields DEF statements, each joined up to its closing semicolon or an END line."""
    buffer = []
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("END ") and not buffer:
            yield line
            continue
        buffer.append(line)
        if line.endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path, nets=True):
    layout = Layout()
    section = None
    with open(path) as handle:
        for text in statements(handle):
            head = text.split()[0]
            if section is None:
                if head == "UNITS":
                    layout.dbu = int(text.split()[3])
                elif head == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    layout.die = tuple(numbers[:4])
                elif head == "ROW":
                    words = text.split()
                    layout.rows.append((words[1], int(words[3]), int(words[4]), words[5],
                                        int(words[7]), int(words[11])))
                elif head == "TRACKS":
                    words = text.split()
                    layout.tracks.setdefault((words[-2], words[1]), (int(words[2]), int(words[6])))
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = head
                continue
            if head == "END":
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|LOCKED|COVER) "
                                 r"\( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    layout.components[plain(name)] = (master, status, int(x), int(y), orient)
                else:
                    words = text.split()
                    layout.components[plain(words[1])] = (words[2], "UNPLACED", None, None, None)
            elif section == "PINS":
                name = plain(text.split()[1])
                net = re.search(r"\+ NET (\S+)", text)
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                layer = re.search(r"\+ LAYER (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                layout.pins[name] = (plain(net.group(1)) if net else None,
                                     direction.group(1) if direction else None,
                                     layer.group(1) if layer else None,
                                     int(place.group(1)) if place else None,
                                     int(place.group(2)) if place else None)
            elif section == "NETS" and nets:
                name = plain(text.split()[1])
                terms = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                layout.nets[name] = [(plain(inst), pin) for inst, pin in terms]
            elif section == "SPECIALNETS":
                name = plain(text.split()[1])
                layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
                layout.special_layers.setdefault(name, set()).update(layers)
    return layout


def row_height(layout):
    heights = sorted({y for _, _, y, _, _, _ in layout.rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    return min(steps)


def read_map(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, x, y, row = line.split()
            entries.append((name, float(x), float(y), int(row)))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("slice_map", help="slice map: instance, x and y in um, row")
    parser.add_argument("--rows", type=float, default=2.0,
                        help="allowed distance from the assigned site, in row heights")
    args = parser.parse_args()

    layout = read_def(args.def_file, nets=False)
    height = row_height(layout) / layout.dbu
    limit = args.rows * height
    entries = read_map(args.slice_map)

    # A register passes if it lies within the limit both across and along the rows.
    far = []
    missing = []
    worst = 0.0
    for name, x, y, _ in entries:
        component = layout.components.get(name)
        if component is None or component[2] is None:
            missing.append(name)
            continue
        dx = abs(component[2] / layout.dbu - x)
        dy = abs(component[3] / layout.dbu - y)
        distance = max(dx, dy)
        worst = max(worst, distance)
        if distance > limit + 1e-6:
            far.append((distance, name, dx, dy))

    print(f"slice registers: {len(entries)}, row height {height:.3f} um, "
          f"limit {args.rows:g} rows ({limit:.3f} um)")
    print(f"largest distance from the assigned site: {worst:.3f} um ({worst / height:.2f} rows)")
    for name in missing[:20]:
        print(f"MISSING {name}")
    for distance, name, dx, dy in sorted(far, reverse=True)[:20]:
        print(f"FAR {name}: {dx:.3f} um across, {dy:.3f} um up or down ({distance / height:.2f} rows)")
    failed = len(far) + len(missing)
    print(f"{len(entries) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
