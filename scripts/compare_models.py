#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    top = Group("file", [])
    stack = [top]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            if len(stack) == 1:
                raise ValueError("a '}' closes no group")
            stack.pop()
            position += 1
            continue
        if position + 1 == len(tokens):
            raise ValueError(f"the file ends after '{name}'")
        mark = tokens[position + 1]
        if mark == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif mark == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[name] = args
                position += tokens[position] == ";"
        else:
            raise ValueError(f"unexpected '{mark}' after '{name}'")
    if len(stack) != 1:
        raise ValueError(f"the file ends inside {stack[-1].kind} ({', '.join(stack[-1].args)})")
    return top


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_table(group, templates, scale):
    template = templates.get(group.args[0], {}) if group.args else {}
    variables, indices = [], []
    for number in (1, 2, 3):
        index = group.attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if index is None:
            break
        variables.append(template.get(f"variable_{number}", f"variable_{number}"))
        indices.append(numbers(index[0]))
    rows = [numbers(row) for row in group.attributes["values"]]
    sizes = [len(index) for index in indices]
    if not indices and [len(row) for row in rows] == [1]:
        values = rows[0][0]
    elif len(indices) == 1 and sum(len(row) for row in rows) == sizes[0]:
        values = [value for row in rows for value in row]
    elif len(indices) == 2 and [len(row) for row in rows] == [sizes[1]] * sizes[0]:
        values = rows
    else:
        raise ValueError(f"a {group.kind} table has {[len(row) for row in rows]} values for indices of {sizes}")
    return variables, indices, scale_values(values, scale)


def scale_values(values, scale):
    if isinstance(values, list):
        return [scale_values(value, scale) for value in values]
    return values * scale


def read_model(path):
    with open(path) as handle:
        libraries = parse(handle.read()).children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path} has {len(libraries)} library groups, not one")
    library = libraries[0]
    scale = TIME_UNITS[library.attributes["time_unit"]]
    templates = {group.args[0]: group.attributes for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} has {len(cells)} cells, not one")
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    arcs = {}
    for pin in pins:
        for timing in pin.children("timing"):
            related = timing.attributes.get("related_pin", "-")
            name = f"{pin.args[0]}/{related}/{timing.attributes.get('timing_type', 'combinational')}"
            # Early times stand in the groups with an sdf_cond.
            if "sdf_cond" in timing.attributes:
                name += "/early"
            if name in arcs:
                name += f"#{sum(arc.startswith(name) for arc in arcs) + 1}"
            arcs[name] = {group.kind: read_table(group, templates, scale)
                          for group in timing.groups if group.kind in TABLES}
    return {pin.args[0] for pin in pins}, arcs


def lookup(indices, values, point):
    if not indices:
        return values
    axis = indices[0]
    if len(axis) == 1:
        return lookup(indices[1:], values[0], point[1:])
    lower = 0
    while lower < len(axis) - 2 and point[0] > axis[lower + 1]:
        lower += 1
    fraction = (point[0] - axis[lower]) / (axis[lower + 1] - axis[lower])
    low = lookup(indices[1:], values[lower], point[1:])
    high = lookup(indices[1:], values[lower + 1], point[1:])
    return low + fraction * (high - low)


def points(indices, values, point=()):
    if not indices:
        yield point, values
        return
    for position, index in enumerate(indices[0]):
        yield from points(indices[1:], values[position], point + (index,))


def sense(arc, table):
    if arc.split("/")[2].endswith("clock_tree_path"):
        return 0
    if table.startswith("cell_") and arc.endswith("/early"):
        return -1
    return 1


def compare_table(arc, table, base, other):
    variables, indices, values = base
    other_variables, other_indices, other_values = other
    if sorted(variables) != sorted(other_variables):
        raise ValueError(f"{arc} {table}: variables {variables} against {other_variables}")
    order = [variables.index(variable) for variable in other_variables]
    worst = None
    for point, value in points(indices, values):
        other_value = lookup(other_indices, other_values, [point[axis] for axis in order])
        difference = other_value - value
        excess = abs(difference) if sense(arc, table) == 0 else sense(arc, table) * difference
        if worst is None or excess > worst[0]:
            worst = (excess, difference, point, value, other_value)
    return worst


def read_allowed(path):
    allowed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 2:
                raise ValueError(f"{path} line {number}: {fields[0]} has no reason")
            allowed[fields[0]] = fields[1].strip()
    return allowed


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty timing models of the block arc by arc.")
    parser.add_argument("base", help="the model held to, release 1.2's")
    parser.add_argument("other", help="the model compared with it")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps by which an arc may be worse")
    parser.add_argument("--allow", help="arcs that may be worse, one a line with its reason")
    args = parser.parse_args()

    try:
        base_pins, base_arcs = read_model(args.base)
        other_pins, other_arcs = read_model(args.other)
        allowed = read_allowed(args.allow) if args.allow else {}
    except (OSError, IndexError, KeyError, ValueError) as error:
        print(f"FAIL models not read: {type(error).__name__}: {error}")
        return 1
    if not base_arcs:
        print(f"FAIL no timing arcs in {args.base}")
        return 1

    missing = [f"pin {pin} only in {args.base}" for pin in sorted(base_pins - other_pins)]
    missing += [f"pin {pin} only in {args.other}" for pin in sorted(other_pins - base_pins)]
    missing += [f"arc {arc} only in {args.base}" for arc in base_arcs if arc not in other_arcs]
    missing += [f"arc {arc} only in {args.other}" for arc in other_arcs if arc not in base_arcs]
    for arc in set(base_arcs) & set(other_arcs):
        for table in set(base_arcs[arc]) ^ set(other_arcs[arc]):
            missing.append(f"table {table} of arc {arc} in one model only")
    for line in missing:
        print(f"MISSING {line}")

    # Each of release 1.2's table points is compared with the other model's table at the same
    # point, looked up linearly and extended past its ends, so the two need not share indices.
    worse = set()
    excused = set()
    tables = 0
    for arc, base_tables in base_arcs.items():
        for table in sorted(set(base_tables) & set(other_arcs.get(arc, {}))):
            tables += 1
            try:
                excess, difference, point, value, other_value = compare_table(
                    arc, table, base_tables[table], other_arcs[arc][table])
            except ValueError as error:
                missing.append(str(error))
                print(f"MISSING {error}")
                continue
            if excess <= args.tolerance:
                continue
            at = ", ".join(f"{index:g}" for index in point)
            figures = f"{difference:+.2f} ps at ({at}): {value:.2f} -> {other_value:.2f}"
            if arc in allowed:
                excused.add(arc)
                print(f"allowed {arc} {table} {figures} ({allowed[arc]})")
            else:
                worse.add(arc)
                print(f"WORSE   {arc} {table} {figures}")
    compared = sum(arc in other_arcs for arc in base_arcs)

    failed = worse or missing
    print(f"{'FAIL' if failed else 'PASS'} {compared} arcs ({tables} tables) compared: {len(worse)} worse by more than "
          f"{args.tolerance:g} ps, {len(excused)} allowed, {len(missing)} missing or not comparable")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
