#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def read_masters(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("- "):
                fields = line.split()
                masters.append(fields[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of a DEF by threshold voltage.")
    parser.add_argument("def_file")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    masters = read_masters(args.def_file)
    if not masters:
        print(f"no components in {args.def_file}")
        return 1

    # Taps, fill and decap are left out, and so are the macros, which have no flavour.
    counts = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("no standard cells found")
        return 1

    names = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
    for flavour in ("SL", "L", "R", "SRAM"):
        print(f"{names[flavour]:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.slvt_max else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% of {total} cells (at most {args.slvt_max:.1f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
