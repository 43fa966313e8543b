#!/usr/bin/env python3
"""Write the chain table that tests/scan_shift_tb.sv includes, from the layout's chain list."""

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
FLOP = re.compile(r"^\s+(\d+) (\S+)$")


def read_chains(path):
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            header = HEADER.match(line)
            if header:
                chain, scan_in, scan_out, length = map(int, header.groups())
                if chain != len(chains):
                    sys.exit(f"{path}:{number}: chain {chain} out of order")
                chains.append({"in": scan_in, "out": scan_out, "length": length, "flops": []})
                continue
            flop = FLOP.match(line)
            if not flop or not chains:
                sys.exit(f"{path}:{number}: not a chain or flop line: {line!r}")
            position, name = int(flop.group(1)), flop.group(2)
            if position != len(chains[-1]["flops"]):
                sys.exit(f"{path}:{number}: position {position} out of order")
            chains[-1]["flops"].append(name)

    if not chains:
        sys.exit(f"{path}: no chains")
    for chain, entry in enumerate(chains):
        if len(entry["flops"]) != entry["length"]:
            sys.exit(f"{path}: chain {chain} lists {len(entry['flops'])} flops, its header {entry['length']}")
    for port in ("in", "out"):
        indices = sorted(entry[port] for entry in chains)
        if indices != list(range(len(chains))):
            sys.exit(f"{path}: scan_{port} indices {indices} are not 0 to {len(chains) - 1}")
    return chains


def write_table(chains, path):
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        "// Chain table for scan_shift_tb, written by scripts/scan_bench.py.",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int FLOPS = {sum(entry['length'] for entry in chains)};",
        f"localparam int LONGEST_CHAIN = {max(entry['length'] for entry in chains)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = {array(entry['length'] for entry in chains)};",
        f"localparam int CHAIN_IN [CHAINS] = {array(entry['in'] for entry in chains)};",
        f"localparam int CHAIN_OUT [CHAINS] = {array(entry['out'] for entry in chains)};",
        "",
        "task automatic check_flops(int shifts);",
    ]
    for chain, entry in enumerate(chains):
        for position, name in enumerate(entry["flops"]):
            lines.append(f"  check_flop({chain}, {position}, dut.\\{name} .QN, shifts);")
    lines.append("endtask")

    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain list from the scan stitch")
    parser.add_argument("table", help="SystemVerilog file to write")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    write_table(chains, arguments.table)
    odd = sum(entry["length"] % 2 for entry in chains)
    print(f"{len(chains)} chains, {sum(entry['length'] for entry in chains)} flops, "
          f"{odd} of odd length")


if __name__ == "__main__":
    main()
