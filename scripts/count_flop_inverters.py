#!/usr/bin/env python3
"""Count the inverters that read a flop's QN in a structural netlist, with their fanout and readers."""

import argparse
import collections
import gzip
import re
import sys

# Output pins of the kit's cells and SRAMs. Any other pin is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(")
BIT = re.compile(r"^(" + IDENTIFIER + r")\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?$")
CONSTANT = re.compile(r"^(\d*)\s*'\s*[sS]?([bBhHdD])\s*([0-9a-fA-FxXzZ_]+)$")
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$|^fakeram")


class NetlistError(Exception):
    pass


# PARSING
def split_top(text, separator):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bits(expression, ranges):
    """Bits of an expression, most significant first, with None for a constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1].strip()
        repeat = re.match(r"^(\d+)\s*\{(.*)\}$", inner, re.S)
        if repeat:
            return int(repeat.group(1)) * bits("{" + repeat.group(2) + "}", ranges)
        return [bit for part in split_top(inner, ",") for bit in bits(part, ranges)]
    constant = CONSTANT.match(expression)
    if constant:
        return [None] * int(constant.group(1) or 32)
    match = BIT.match(expression)
    if not match:
        raise NetlistError(f"cannot read the expression {expression!r}")
    name, high, low = match.groups()
    if high is None:
        if name in ranges:
            first, last = ranges[name]
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]
    if low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as netlist:
            text = netlist.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = [statement.strip() for statement in body.split(";")]
        header = re.match(r"\s*(" + IDENTIFIER + r")", statements[0])
        if not header:
            raise NetlistError(f"{path}: a module without a name")
        module = {"ports": {}, "ranges": {}, "instances": [], "assigns": []}
        modules[header.group(1)] = module
        for statement in statements[1:]:
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in split_top(names, ","):
                    if high is not None:
                        module["ranges"][name] = (int(high), int(low))
                    if kind != "wire":
                        module["ports"][name] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module["assigns"].append((left.strip(), right.strip()))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: cannot read the statement {statement[:80]!r}")
            cell, name, connections = instance.groups()
            pins = {}
            for part in split_top(connections, ","):
                connection = CONNECTION.match(part)
                if not connection or not part.endswith(")"):
                    raise NetlistError(f"{path}: instance {name} connects {part[:60]!r} by position")
                pins[connection.group(1)] = part[connection.end():-1]
            module["instances"].append((cell, name, pins))
    return modules


# FLATTENING
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top):
    nets = Nets()
    cells = []

    def walk(name, path):
        module = modules[name]
        ranges = module["ranges"]
        for left, right in module["assigns"]:
            for target, source in zip(bits(left, ranges), bits(right, ranges)):
                if target and source:
                    nets.join(path + target, path + source)
        for cell, instance, pins in module["instances"]:
            if cell in modules:
                child = modules[cell]
                child_path = f"{path}{instance}/"
                for pin, expression in pins.items():
                    inner = bits(pin, child["ranges"])
                    outer = bits(expression, ranges)
                    if outer and len(inner) != len(outer):
                        raise NetlistError(f"{child_path}{pin}: {len(inner)} bits connected to {len(outer)}")
                    for child_bit, parent_bit in zip(inner[::-1], outer[::-1]):
                        if parent_bit:
                            nets.join(child_path + child_bit, path + parent_bit)
                walk(cell, child_path)
            elif not LIBRARY_CELL.search(cell):
                raise NetlistError(f"{path}{instance}: {cell} is neither a module of the netlist nor a kit cell")
            else:
                connected = {}
                for pin, expression in pins.items():
                    connected[pin] = [path + bit if bit else None for bit in bits(expression, ranges)]
                cells.append((path + instance, cell, connected))

    walk(top, "")
    return nets, cells


# CLASSIFICATION
def base_name(cell):
    return SUFFIX.sub("", cell)


def family(cell):
    if cell.startswith("fakeram"):
        return "sram"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def reader_kind(cell, pin):
    kind = family(cell)
    if kind in ("sram", "clock gate"):
        return kind
    if kind == "flop":
        return f"flop {pin}"
    return re.sub(r"x(?:p?\d+)\w*$", "", base_name(cell)) if kind == "logic" else kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="acq_engine")
    parser.add_argument("--list", metavar="FILE", help="write one line for each inverter behind a flop")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        if not modules:
            raise NetlistError(f"{args.netlist}: no modules")
        if args.top not in modules:
            raise NetlistError(f"{args.netlist}: no module {args.top}")
        nets, cells = flatten(modules, args.top)
    except NetlistError as error:
        sys.exit(f"count_flop_inverters: {error}")

    # NET READERS
    readers = collections.defaultdict(list)
    for path, cell, pins in cells:
        for pin, connected in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for bit in connected:
                if bit:
                    readers[nets.find(bit)].append((path, cell, pin))
    top = modules[args.top]
    for port, direction in top["ports"].items():
        if direction != "input":
            for bit in bits(port, top["ranges"]):
                readers[nets.find(bit)].append((bit, "port", "port"))

    # INVERTERS BEHIND FLOPS
    flops = [(path, cell, pins) for path, cell, pins in cells if family(cell) == "flop" and "QN" in pins]
    if not flops:
        sys.exit(f"count_flop_inverters: {args.netlist}: no flops with QN under {args.top}")
    inverters_by_input = collections.defaultdict(list)
    for path, cell, pins in cells:
        if family(cell) == "inverter" and pins.get("A") and pins["A"][0] and pins.get("Y") and pins["Y"][0]:
            inverters_by_input[nets.find(pins["A"][0])].append((path, cell, nets.find(pins["Y"][0])))

    rows = []
    flops_with_inverter = 0
    for flop, _, pins in flops:
        qn = pins["QN"][0] if pins["QN"] else None
        if not qn:
            continue
        qn = nets.find(qn)
        inverters = inverters_by_input.get(qn, [])
        if inverters:
            flops_with_inverter += 1
        direct = [reader for reader in readers[qn] if family(reader[1]) != "inverter" or reader[2] != "A"]
        for inverter, inverter_cell, output in inverters:
            kinds = collections.Counter(reader_kind(cell, pin) for _, cell, pin in readers[output])
            rows.append({
                "flop": flop, "inverter": inverter, "cell": inverter_cell,
                "fanout": len(readers[output]), "kinds": kinds, "qn_readers": len(direct),
            })

    # REASONS
    # The first that holds, in this order, is the inverter's class.
    def reason(row):
        kinds = row["kinds"]
        if kinds["port"]:
            return "port"
        if kinds["sram"]:
            return "sram pin"
        if kinds["clock gate"]:
            return "clock gate"
        if kinds["flop D"]:
            return "flop D"
        if any(kind.startswith("flop ") for kind in kinds):
            return "other flop pin"
        if row["fanout"] == 0:
            return "unread"
        if kinds["FA"]:
            return "full adder"
        if row["qn_readers"]:
            return "logic, QN also read"
        return "logic only"

    print(f"cells                          {len(cells):>8}")
    print(f"flops with QN                  {len(flops):>8}")
    print(f"flops with an inverter on QN   {flops_with_inverter:>8}")
    print(f"inverters behind flops         {len(rows):>8}")
    print(f"inverters in all               {sum(1 for _, cell, _ in cells if family(cell) == 'inverter'):>8}")
    print()
    print(f"{'class':<24}{'inverters':>10}{'mean fanout':>14}")
    classes = collections.defaultdict(list)
    for row in rows:
        classes[reason(row)].append(row["fanout"])
    for name in sorted(classes, key=lambda name: -len(classes[name])):
        fanouts = classes[name]
        print(f"{name:<24}{len(fanouts):>10}{sum(fanouts) / len(fanouts):>14.2f}")
    print()
    print(f"{'fanout':<24}{'inverters':>10}")
    histogram = collections.Counter(min(row["fanout"], 9) for row in rows)
    for fanout in sorted(histogram):
        label = f"{fanout}+" if fanout == 9 else str(fanout)
        print(f"{label:<24}{histogram[fanout]:>10}")
    print()
    print(f"{'reader':<24}{'pins':>10}")
    kinds = collections.Counter()
    for row in rows:
        kinds.update(row["kinds"])
    for name, count in kinds.most_common():
        print(f"{name:<24}{count:>10}")

    if args.list:
        with open(args.list, "w") as listing:
            listing.write("flop\tinverter\tcell\tfanout\tqn_readers\tclass\treaders\n")
            for row in rows:
                readers_text = ",".join(f"{kind}:{count}" for kind, count in sorted(row["kinds"].items()))
                listing.write(f"{row['flop']}\t{row['inverter']}\t{row['cell']}\t{row['fanout']}\t"
                              f"{row['qn_readers']}\t{reason(row)}\t{readers_text}\n")


if __name__ == "__main__":
    main()
