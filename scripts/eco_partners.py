#!/usr/bin/env python3
"""Write the start's flat netlist with a partner for every register that only the new one has.

Each partner is a flop of the same master that holds its own output, so that an equivalence
check can pair registers one to one and report what differs. A register of the start that
the new netlist lacks is an error.
"""
import argparse
import re
import sys

FLOP = re.compile(r"^ (DFF\S+|SDF\S+) (\\\S+|\S+)\s+\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="flat netlist of the start")
    parser.add_argument("new", help="flat netlist of the changed RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = open(args.start).read()
    new_flops = {m.group(2): m.group(1) for m in FLOP.finditer(open(args.new).read())}
    start_flops = {m.group(2): m.group(1) for m in FLOP.finditer(start)}
    if not start_flops or not new_flops:
        sys.exit("no flops read from the netlists")
    missing = sorted(set(start_flops) - set(new_flops))
    if missing:
        sys.exit(f"{len(missing)} registers of the start are not in the new netlist, such as {missing[:3]}")

    added = [name for name in new_flops if name not in start_flops]
    lines = []
    for index, name in enumerate(added):
        hold = f"\\eco_partner_{index} "
        lines.append(f" wire {hold};\n {new_flops[name]} {name} (.CLK(clk),\n    .D({hold}),\n    .QN({hold}));\n")
    end = start.rfind("endmodule")
    if end < 0:
        sys.exit(f"{args.start}: no endmodule")
    with open(args.out, "w") as handle:
        handle.write(start[:end] + "".join(lines) + start[end:])
    print(f"partners for {len(added)} new registers")


if __name__ == "__main__":
    main()
