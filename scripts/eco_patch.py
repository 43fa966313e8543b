#!/usr/bin/env python3
"""Derive a functional ECO from two flat synthesized netlists.

Registers are paired by name. The registers whose next state differs, as the
equivalence check lists them, have their data cones copied from the new netlist, back to
registers, macros and ports; the router's patch stage builds them into the start layout.
"""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLOCK_PINS = {"CLK"}


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"pins": {}, "block": False}
            elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[master]["block"] = True
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    ports = {}
    insts = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not match:
                raise SystemExit(f"{path}: unread declaration: {statement[:80]}")
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "assign":
            raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unread statement: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
            if value.startswith("{"):
                bits = [unescape(bit) for bit in value[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = unescape(value)
        insts[unescape(name)] = (master, pins)
    return ports, insts


class Design:
    def __init__(self, path, masters):
        self.ports, self.insts = read_netlist(path)
        self.masters = masters
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.insts.items():
            if master not in masters:
                raise SystemExit(f"{path}: no LEF for {master} ({name})")
            for pin, net in pins.items():
                if masters[master]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = ("inst", name, pin)

    def kind(self, name):
        master = self.insts[name][0]
        if self.masters[master]["block"]:
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    def inputs(self, name):
        master, pins = self.insts[name]
        directions = self.masters[master]["pins"]
        return sorted((pin, net) for pin, net in pins.items() if directions.get(pin) == "INPUT")

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("open", net)
        if source[0] == "port":
            return ("port", source[1])
        _, name, pin = source
        kind = self.kind(name)
        if kind == "register":
            return ("register", register_key(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        return None

    def cone(self, net, cells):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name = self.driver[current][1]
            if name in cells:
                continue
            cells.add(name)
            stack.extend(n for _, n in self.inputs(name))


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def eco_name(name, kind="eco"):
    head, _, tail = name.rpartition("/")
    return f"{head}/{kind}{tail}" if head else f"{kind}{tail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new", help="flat netlist of the changed RTL")
    parser.add_argument("--changed", required=True, help="data pins that differ, one a line (INSTANCE:data)")
    parser.add_argument("--old-registers", required=True, help="flat netlist that the start layout was built from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True, help="Tcl file for the patch stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_lef_pins(args.lef)
    new = Design(args.new, masters)
    _, old_insts = read_netlist(args.old_registers)
    old_registers = {register_key(n) for n, (m, _) in old_insts.items() if SEQUENTIAL.match(m)}
    new_registers = {register_key(n): n for n in new.insts if new.kind(n) == "register"}
    missing = sorted(old_registers - set(new_registers))
    if missing:
        raise SystemExit(f"registers of the start netlist missing from the new one are not handled: {missing[:5]}")

    changed = []
    for line in open(args.changed):
        line = line.strip()
        if not line:
            continue
        name, _, kind = line.rpartition(":")
        if kind != "data" or name not in new.insts or new.kind(name) != "register":
            raise SystemExit(f"only register data pins are handled, not {line}")
        master, pins = new.insts[name]
        data = [pin for pin, _ in new.inputs(name) if pin not in CLOCK_PINS]
        if data != ["D"]:
            raise SystemExit(f"{name} ({master}) has data pins {data}, only D is handled")
        key = register_key(name)
        changed.append((key, "D", "new" if key not in old_registers else "function differs"))
    if not changed:
        raise SystemExit("no changed register in the list")

    cells = set()
    for key, pin, _ in changed:
        new.cone(new.insts[new_registers[key]][1][pin], cells)
    added_registers = sorted(key for key, _, why in changed if why == "new")

    # NET REFERENCES
    # A leaf is a standing register's output, a macro's output or a port, all of which the
    # layout has; everything else is a net of the patch.

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None:
            return ["new", eco_name(net, "eco_net")]
        if leaf[0] == "register" and leaf[1] in added_registers:
            return ["new", eco_name(net, "eco_net")]
        if leaf[0] == "register":
            return ["register", leaf[1], leaf[2]]
        if leaf[0] == "macro":
            return ["macro", leaf[1], leaf[2]]
        if leaf[0] == "port":
            return ["port", leaf[1]]
        raise SystemExit(f"net {net} has no driver in the new netlist")

    def tcl_list(items):
        return "{" + " ".join(tcl_word(i) for i in items) + "}"

    def tcl_word(item):
        if isinstance(item, list):
            return tcl_list(item)
        item = str(item)
        return "{" + item + "}"

    lines = ["# Patch derived by scripts/eco_patch.py; regenerated by the flow, not edited."]
    lines.append("set patch_cells {")
    for name in sorted(cells):
        master, pins = new.insts[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, reference(net)]
        lines.append("  " + tcl_list([eco_name(name), master, connections]))
    lines.append("}")
    lines.append("set patch_registers {")
    for key in added_registers:
        name = new_registers[key]
        master, pins = new.insts[name]
        # The patch hangs new flops on the ungated tree alone.
        if pins.get("CLK") != "clk":
            raise SystemExit(f"{name} is clocked by {pins.get('CLK')}, not by the clock port clk")
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, ["clock"] if pin in CLOCK_PINS else reference(net)]
        lines.append("  " + tcl_list([name, master, connections]))
    lines.append("}")
    lines.append("set patch_rewires {")
    for key, pin, why in changed:
        if why != "new":
            lines.append("  " + tcl_list([key, pin, reference(new.insts[new_registers[key]][1][pin])]))
    lines.append("}")
    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    counts = collections.Counter(new.insts[name][0] for name in cells)
    with open(args.report, "w") as handle:
        handle.write(f"registers: {len(old_registers)} in the start netlist, {len(new_registers)} in the new one\n")
        handle.write(f"changed register inputs: {len(changed)}\n")
        for key, pin, why in changed:
            handle.write(f"  {key}/{pin}: {why}\n")
        handle.write(f"new registers: {len(added_registers)}\n")
        handle.write(f"logic cells copied from the new netlist: {len(cells)}\n")
        for master, count in sorted(counts.items()):
            handle.write(f"  {master:32s} {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
