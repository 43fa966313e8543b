#!/usr/bin/env python3
import argparse
import re
import sys


def pending_keys(path):
    keys = []
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser(description="Fail on negative slack in the flow's final timing summary.")
    parser.add_argument("summary", help="the final stage's timing summary")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pattern = re.compile(r"^(slow|fast)\s+setup worst slack\s+(-?[\d.]+) ps, hold worst slack\s+(-?[\d.]+) ps")
    found = []
    with open(args.summary) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found.append((match.group(1), float(match.group(2)), float(match.group(3))))
    if len(found) != 2:
        print(f"expected a line for each of the two corners in {args.summary}, found {len(found)}")
        return 1

    # A miss may stand only where signoff/pending lists the slack check.
    listed = any(key.startswith("acq_engine:slack") for key in pending_keys(args.pending))
    failed = False
    for corner, setup, hold in found:
        for kind, slack in (("setup", setup), ("hold", hold)):
            if slack < 0 and not listed:
                failed = True
                verdict = "FAIL"
            else:
                verdict = "pass" if slack >= 0 else "pending"
            print(f"{verdict:7s} {kind} at {corner}: {slack:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
