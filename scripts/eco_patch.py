#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists."""

import argparse
import fnmatch
import gzip
import json
import pathlib
import random
import re
import sys

VECTOR_BITS = 1024
MASK = (1 << VECTOR_BITS) - 1


# Liberty: pin directions and functions of each cell, and whether it holds state
def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index
    raise ValueError("unbalanced braces")


CELL_RE = re.compile(r'\bcell\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{')
PIN_RE = re.compile(r'\b(pin|bus)\s*\(\s*"?([^)"\s]+)"?\s*\)\s*\{')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        position = 0
        while True:
            match = CELL_RE.search(text, position)
            if not match:
                break
            body, end = group_body(text, match.end() - 1)
            position = end
            name = match.group(1)
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            pins = {}
            pin_position = 0
            while True:
                pin_match = PIN_RE.search(body, pin_position)
                if not pin_match:
                    break
                pin_body, pin_end = group_body(body, pin_match.end() - 1)
                pin_name = pin_match.group(2)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else None,
                    "function": function.group(1) if function else None,
                }
                if pin_match.group(1) == "bus":
                    # Pins inside a bus inherit its direction
                    for inner in PIN_RE.finditer(pin_body):
                        pins.setdefault(inner.group(2), {"direction": pins[pin_name]["direction"], "function": None})
                    pin_position = pin_end
                else:
                    pin_position = pin_end
            cells.setdefault(name, {"pins": pins, "sequential": sequential})
    return cells


# Liberty function strings as Python expressions over pin values
TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def compile_function(text, cell, pin):
    tokens = [t for t in TOKEN_RE.findall(text) if t]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expr_or()
            if take() != ")":
                raise ValueError(f"{cell}/{pin}: unbalanced function {text}")
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def expr_and():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def expr_xor():
        value = expr_and()
        while peek() == "^":
            take()
            value = f"({value} ^ {expr_and()})"
        return value

    def expr_or():
        value = expr_xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {expr_xor()})"
        return value

    body = expr_or()
    if position != len(tokens):
        raise ValueError(f"{cell}/{pin}: could not parse function {text}")
    return eval(f"lambda v, M: ({body}) & M")


# Structural Verilog: one flat module of cell instances
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = {}
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
        if not module:
            sys.exit(f"eco_patch: no module in {path}")
        body = module.group(1)
        header_end = body.index(";")
        for statement in self.statements(body[header_end + 1:]):
            self.statement(statement, cells)

    @staticmethod
    def statements(body):
        current = []
        in_escape = False
        for char in body:
            if in_escape:
                current.append(char)
                if char.isspace():
                    in_escape = False
                continue
            if char == "\\":
                in_escape = True
                current.append(char)
                continue
            if char == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(char)

    def declare(self, kind, text):
        match = re.match(r"\s*(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", text, flags=re.S)
        names = [clean(n) for n in match.group(4).split(",") if n.strip()]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{i}]" for i in range(high, low - 1, -1)] if high >= low else \
                    [f"{name}[{i}]" for i in range(high, low + 1)]
                self.buses[name] = bits
            else:
                bits = [name]
            if kind != "wire":
                for bit in bits:
                    self.ports[bit] = kind

    def expand(self, expr):
        expr = expr.strip()
        if not expr:
            return []
        if expr.startswith("{"):
            bits = []
            for part in split_top(expr[1:-1]):
                bits.extend(self.expand(part))
            return bits
        constant = re.fullmatch(r"(\d+)'[bB]([01xz]+)", expr)
        if constant:
            width = int(constant.group(1))
            value = constant.group(2).rjust(width, "0")
            return [f"1'b{c}" for c in value]
        name = clean(expr)
        if not expr.startswith("\\"):
            select = re.fullmatch(r"(" + IDENT + r")\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expr)
            if select:
                high, low = int(select.group(2)), int(select.group(3))
                step = -1 if high >= low else 1
                return [f"{select.group(1)}[{i}]" for i in range(high, low + step, step)]
            name = re.sub(r"\s+", "", expr)
        if name in self.buses:
            return list(self.buses[name])
        return [name]

    def statement(self, statement, cells):
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            self.declare(keyword, statement[len(keyword):])
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(self.expand(left), self.expand(right)):
                self.aliases[target] = source
            return
        match = re.match(r"\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_patch: unparsed statement in {self.path}: {statement[:120]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections):
            pin_match = re.match(r"\s*\.(" + IDENT + r")\s*\((.*)\)\s*$", connection, flags=re.S)
            if not pin_match:
                sys.exit(f"eco_patch: unparsed connection of {name}: {connection[:120]}")
            pin = clean(pin_match.group(1))
            bits = self.expand(pin_match.group(2))
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def pin_direction(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        return None
    info = cell["pins"].get(pin)
    if info is None:
        bus = re.sub(r"\[\d+\]$", "", pin)
        info = cell["pins"].get(bus)
    return info["direction"] if info else None


# Netlist graph: drivers, and each instance's kind
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.kind = {}
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None or master not in cells:
                sys.exit(f"eco_patch: no library view of {master} ({name})")
            combinational = not cell["sequential"] and all(
                pin_direction(cells, master, pin) != "output" or cell["pins"].get(pin, {}).get("function") is not None
                for pin in pins)
            self.kind[name] = "logic" if combinational else "boundary"
            for pin, net in pins.items():
                direction = pin_direction(cells, master, pin)
                if direction is None:
                    sys.exit(f"eco_patch: {master} has no pin {pin} ({name})")
                if direction == "output":
                    net = netlist.resolve(net)
                    if net in self.driver:
                        sys.exit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    if combinational:
                        self.functions[(master, pin)] = compile_function(cell["pins"][pin]["function"], master, pin)

    def roots(self):
        roots = {}
        for name, (master, pins) in self.netlist.instances.items():
            if self.kind[name] != "boundary":
                continue
            for pin, net in pins.items():
                if pin_direction(self.cells, master, pin) == "input":
                    roots[f"{name}/{pin}"] = self.netlist.resolve(net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                roots[f"port:{port}"] = self.netlist.resolve(port)
        return roots


# Random simulation: every boundary output and input port is a leaf with a value keyed by its name
class Simulator:
    def __init__(self, graph, seed):
        self.graph = graph
        self.values = {}
        self.seed = seed

    def leaf(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(VECTOR_BITS)

    def value(self, net):
        net = self.graph.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'bx", "1'bz"):
                self.values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = MASK
                stack.pop()
                continue
            driver = self.graph.driver.get(current)
            if driver is None:
                # Input port or undriven net
                self.values[current] = self.leaf(f"port:{current}")
                stack.pop()
                continue
            name, pin = driver
            master, pins = self.graph.netlist.instances[name]
            if self.graph.kind[name] == "boundary":
                self.values[current] = self.leaf(f"{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: self.graph.netlist.resolve(n) for p, n in pins.items()
                      if pin_direction(self.graph.cells, master, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.graph.functions[(master, pin)]
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()}, MASK)
            stack.pop()
        return self.values[net]


def changed_roots(old, new, seed, rounds=1):
    old_roots, new_roots = old.roots(), new.roots()
    changed, only_old, only_new = set(), [], []
    for key in sorted(set(old_roots) | set(new_roots)):
        if key not in new_roots:
            only_old.append(key)
        elif key not in old_roots:
            only_new.append(key)
    common = sorted(set(old_roots) & set(new_roots))
    for round_seed in range(seed, seed + rounds):
        old_sim, new_sim = Simulator(old, round_seed), Simulator(new, round_seed)
        for key in common:
            if key not in changed and old_sim.value(old_roots[key]) != new_sim.value(new_roots[key]):
                changed.add(key)
        if rounds > 1:
            print(f"eco_patch: round {round_seed - seed + 1} of {rounds}, {len(changed)} changed pins")
    return sorted(changed), only_old, only_new


# Roots whose new logic reads a kept cell's output, found forward through the logic from those outputs
def reading_roots(graph, kept):
    loads = {}
    for name, (master, pins) in graph.netlist.instances.items():
        for pin, net in pins.items():
            if pin_direction(graph.cells, master, pin) == "input":
                loads.setdefault(graph.netlist.resolve(net), []).append((name, pin))
    queue = []
    for name in kept:
        master, pins = graph.netlist.instances[name]
        queue.extend(graph.netlist.resolve(net) for pin, net in pins.items()
                     if pin_direction(graph.cells, master, pin) == "output")
    roots = graph.roots()
    root_of = {}
    for key, net in roots.items():
        root_of.setdefault(net, []).append(key)
    found, seen = set(), set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        found.update(key for key in root_of.get(net, []) if not key.startswith("port:"))
        for name, pin in loads.get(net, []):
            if graph.kind[name] != "logic":
                continue
            master, pins = graph.netlist.instances[name]
            queue.extend(graph.netlist.resolve(n) for p, n in pins.items()
                         if pin_direction(graph.cells, master, p) == "output")
    return sorted(found)


# Layout names escape the brackets of flattened hierarchy names
def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Cone of each changed root in the new netlist, down to its leaves
def cone(graph, nets):
    cells, leaves = [], {}
    seen = set()
    order = []
    stack = [(graph.netlist.resolve(n), False) for n in nets]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        driver = graph.driver.get(net)
        if net.startswith("1'b"):
            leaves[net] = ("tie", net[3:])
            continue
        if driver is None:
            if graph.netlist.ports.get(net) != "input":
                sys.exit(f"eco_patch: net {net} of a changed cone has no driver")
            leaves[net] = ("port", net)
            continue
        name, pin = driver
        if graph.kind[name] == "boundary":
            leaves[net] = ("pin", f"{name}/{pin}")
            continue
        stack.append((net, True))
        master, pins = graph.netlist.instances[name]
        for other_pin, other_net in pins.items():
            if pin_direction(graph.cells, master, other_pin) == "input":
                stack.append((graph.netlist.resolve(other_net), False))
    for net in order:
        name, _ = graph.driver[net]
        if name not in cells:
            cells.append(name)
    return cells, leaves


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state differs between two netlists, "
                                                 "and write the new netlist's logic cones of them as a patch.")
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of every cell and macro in the netlists")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="folder for patch.tcl and patch.json")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-roots", type=int, help="fail unless exactly this many roots changed")
    parser.add_argument("--rounds", type=int, default=1,
                        help="rounds of random states, each from its own seed, for changes that few states reach")
    parser.add_argument("--keep", nargs="+", default=[], metavar="PATTERN",
                        help="cells of the patched netlist to add under their own names, whether or not a changed "
                             "cone holds them; the logic that reads them is patched too")
    args = parser.parse_args()

    print("eco_patch: reading libraries")
    cells = read_liberty(args.lib)
    print(f"eco_patch: {len(cells)} cells in the libraries")
    print(f"eco_patch: reading {args.old}")
    old = Graph(Netlist(args.old, cells), cells)
    print(f"eco_patch: reading {args.new}")
    new = Graph(Netlist(args.new, cells), cells)
    print(f"eco_patch: comparing the next state of {len(new.roots())} register, macro and output pins "
          f"over {VECTOR_BITS} random states")
    changed, only_old, only_new = changed_roots(old, new, args.seed, args.rounds)
    if only_old or only_new:
        for key in only_old[:10]:
            print(f"eco_patch: only in the released netlist: {key}")
        for key in only_new[:10]:
            print(f"eco_patch: only in the patched netlist: {key}")
        sys.exit(f"eco_patch: the netlists differ in registers or ports ({len(only_old)} and {len(only_new)} pins); "
                 "the patch handles changed logic only")
    if not changed:
        sys.exit("eco_patch: no register's next state differs")
    if any(key.startswith("port:") for key in changed):
        sys.exit(f"eco_patch: an output port changed ({[k for k in changed if k.startswith('port:')]}); "
                 "the patch handles register and macro inputs only")
    for key in changed:
        print(f"eco_patch: changed {key}")

    # Take over the logic that reads the kept cells, which may compute what the released logic does
    kept = sorted(name for name in new.netlist.instances
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep))
    if args.keep and not kept:
        sys.exit(f"eco_patch: no cell matches {args.keep}")
    for name in kept:
        if name in old.netlist.instances:
            sys.exit(f"eco_patch: kept cell {name} is in the released netlist already")
    reading = [key for key in reading_roots(new, kept) if key not in changed] if kept else []
    for key in reading:
        print(f"eco_patch: reads a kept cell {key}")
    changed = sorted(changed + reading)
    if args.expect_roots is not None and len(changed) != args.expect_roots:
        sys.exit(f"eco_patch: {len(changed)} changed pins, {args.expect_roots} expected")

    new_roots = new.roots()
    cone_cells, leaves = cone(new, [new_roots[key] for key in changed])
    cone_cells += [name for name in kept if name not in cone_cells]

    # Name the new cells and nets, and write the patch
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cell_names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(cone_cells)}
    net_names = {}
    for name in kept:
        cell_names[name] = layout_name(name)
        master, pins = new.netlist.instances[name]
        for pin, net in pins.items():
            net = new.netlist.resolve(net)
            if pin_direction(cells, master, pin) == "output" and net not in net_names and net in new.driver:
                net_names[net] = layout_name(net)

    def reference(net):
        net = new.netlist.resolve(net)
        if net in leaves:
            kind, value = leaves[net]
            return [kind, value]
        if net not in net_names:
            net_names[net] = f"{args.prefix}_net_{len(net_names)}"
        return ["new", net_names[net]]

    links = []
    for name in cone_cells:
        master, pins = new.netlist.instances[name]
        for pin, net in sorted(pins.items()):
            links.append([cell_names[name], pin, *reference(net)])
    roots = []
    for key in changed:
        instance, pin = key.rsplit("/", 1)
        roots.append([instance, pin, *reference(new_roots[key])])

    lines = ["# Patch cells, nets and connections, written by scripts/eco_patch.py", ""]
    lines.append("set eco_cells {")
    for name in cone_cells:
        cell_name = tcl_word(cell_names[name]) if "\\" in cell_names[name] else cell_names[name]
        lines.append(f"    {{{cell_name} {new.netlist.instances[name][0]}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    for net in net_names.values():
        net_name = tcl_word(net) if "\\" in net else net
        lines.append(f"    {net_name}")
    lines.append("}")
    lines.append("set eco_links {")
    for link in links:
        lines.append("    {" + " ".join(tcl_word(w) for w in link) + "}")
    lines.append("}")
    lines.append("set eco_roots {")
    for root in roots:
        lines.append("    {" + " ".join(tcl_word(w) for w in root) + "}")
    lines.append("}")
    (out / "patch.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "changed_pins": changed,
        "cells_added": len(cone_cells),
        "nets_added": len(net_names),
        "leaf_nets": len(leaves),
        "cell_masters": sorted({new.netlist.instances[n][0] for n in cone_cells}),
        "leaves": {net: list(value) for net, value in sorted(leaves.items())},
    }
    if kept:
        summary["kept_cells"] = kept
    (out / "patch.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"eco_patch: {len(changed)} changed pins, {len(cone_cells)} cells and {len(net_names)} nets to add, "
          f"{len(leaves)} existing signals to tap")
    print(f"eco_patch: patch in {out / 'patch.tcl'}")


if __name__ == "__main__":
    main()
