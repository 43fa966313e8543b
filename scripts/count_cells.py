#!/usr/bin/env python3
"""Count the cells of a structural netlist by type, threshold voltage and kind."""

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
THRESHOLD_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", "", netlist.read(), flags=re.S)
    for line in text.splitlines():
        line = line.split("//")[0]
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"module\s+(\\\S+|[\w$]+)", line.strip()).group(1)
            modules[current] = []
        elif words[0] == "endmodule":
            current = None
        elif current is not None and words[0] not in KEYWORDS:
            match = INSTANCE.match(line)
            if match:
                modules[current].append(match.group(1))
    return modules


def flatten(modules, top):
    counts = collections.Counter()
    for cell in modules[top]:
        if cell in modules:
            counts.update(flatten(modules, cell))
        else:
            counts[cell] += 1
    return counts


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def kind(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("DHL", "DLL")):
        return "latch"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="acq_engine")
    parser.add_argument("--lib", nargs="*", default=[], help="Liberty files for the areas")
    parser.add_argument("--types", action="store_true", help="also list every cell type")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"{args.netlist}: no module {args.top}")
    counts = flatten(modules, args.top)
    areas = read_areas(args.lib)

    by_kind = collections.Counter()
    by_threshold = collections.Counter()
    area_by_kind = collections.Counter()
    for cell, number in counts.items():
        by_kind[kind(cell)] += number
        area_by_kind[kind(cell)] += number * areas.get(cell, 0.0)
        match = THRESHOLD.search(cell)
        if match:
            by_threshold[THRESHOLD_NAMES[match.group(1)]] += number

    standard = sum(number for cell, number in counts.items() if kind(cell) != "macro")
    print(f"{'kind':<12}{'cells':>10}{'area um2':>14}")
    for name in sorted(by_kind, key=lambda name: -by_kind[name]):
        print(f"{name:<12}{by_kind[name]:>10}{area_by_kind[name]:>14.1f}")
    print(f"{'standard':<12}{standard:>10}{sum(a for k, a in area_by_kind.items() if k != 'macro'):>14.1f}")
    print(f"{'all':<12}{sum(counts.values()):>10}{sum(area_by_kind.values()):>14.1f}")
    print()
    print(f"{'Vt':<12}{'cells':>10}{'share':>14}")
    for name in ("LVT", "SLVT", "RVT", "SRAM"):
        if by_threshold[name]:
            print(f"{name:<12}{by_threshold[name]:>10}{100.0 * by_threshold[name] / standard:>13.1f}%")
    if args.types:
        print()
        for cell, number in sorted(counts.items()):
            print(f"{cell:<32}{number:>10}")
    if args.lib:
        missing = sorted(cell for cell in counts if cell not in areas)
        if missing:
            print(f"\nno area for: {' '.join(missing)}", file=sys.stderr)


if __name__ == "__main__":
    main()
