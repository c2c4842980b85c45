#!/usr/bin/env python3
"""Metal-only ECO on spare cells."""

import argparse
import bisect
import fnmatch
import heapq
import json
import pathlib
import random
import re
import subprocess
import sys
import time

import numpy

from eco_patch import CELL_RE, Netlist, PIN_RE, open_text

CHUNK_BITS = 1024
CHUNKS = 16
VECTOR_BITS = CHUNK_BITS * CHUNKS
MASK = (1 << VECTOR_BITS) - 1

# Spare types and masters
SPARE_MASTERS = {
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xnor2": "XNOR2x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "ff": "SDFHx1_ASAP7_75t_R",
    "ringff": "SDFHx1_ASAP7_75t_R",
}
FLOP_DOMAINS = {"ff": "core_clk", "ringff": "ring_clk"}
SPARE_RE = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")

FORMAL_TIMEOUT = 1800
START = time.time()


def say(text):
    print(f"metal_eco: [{time.time() - START:6.1f} s] {text}", flush=True)


# Exit status 3 tells that the base has too few spares for the patch, 1 any other failure
NO_SPARES = 3


def fail(text, status=1):
    print(f"metal_eco: FAILED: {text}", flush=True)
    sys.exit(status)


# Liberty functions as trees
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expr_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expr_and():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def expr_xor():
        node = expr_and()
        while peek() == "^":
            take()
            node = ("xor", node, expr_and())
        return node

    def expr_or():
        node = expr_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expr_xor())
        return node

    tree = expr_or()
    if position != len(tokens):
        raise ValueError(f"could not parse function {text}")
    return tree


def tree_python(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {tree_python(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_python(tree[1])} {operator} {tree_python(tree[2])})"


def tree_verilog(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{tree_verilog(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_verilog(tree[1], names)} {operator} {tree_verilog(tree[2], names)})"


def compile_tree(tree):
    return eval(f"lambda v, M: {tree_python(tree)}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.trees = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.boundary = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_buffer(self):
        outputs = self.outputs()
        inputs = self.inputs()
        return (len(outputs) == 1 and len(inputs) == 1 and self.state is None and not self.boundary
                and self.trees.get(outputs[0]) == ("pin", inputs[0]))


def matching_brace(text, start, braces):
    depth = 0
    index = bisect.bisect_left(braces, start)
    for position in braces[index:]:
        depth += 1 if text[position] == "{" else -1
        if depth == 0:
            return position
    raise ValueError("unbalanced braces")


# Liberty cells
def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        braces = [m.start() for m in re.finditer(r"[{}]", text)]
        for match in CELL_RE.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            start = match.end() - 1
            end = matching_brace(text, start, braces)
            body = text[start + 1:end]
            cell = Cell(name)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if flop:
                cell.state = (flop.group(1), flop.group(2))
                next_state = re.search(r'next_state\s*:\s*"([^"]*)"', flop.group(3))
                cell.next_state = compile_tree(parse_function(next_state.group(1)))
            if re.search(r"\b(latch|ff_bank|latch_bank|statetable)\s*\(", body) or "memory" in body[:2000]:
                cell.boundary = True
            for pin_match in PIN_RE.finditer(body):
                pin_start = match.end() + pin_match.end() - 1
                pin_end = matching_brace(text, pin_start, braces)
                pin_body = text[pin_start + 1:pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pin = pin_match.group(2)
                if pin_match.group(1) == "bus":
                    cell.boundary = True
                    cell.directions[pin] = direction.group(1) if direction else None
                    for inner in PIN_RE.finditer(pin_body):
                        cell.directions[inner.group(2)] = direction.group(1) if direction else None
                    continue
                cell.directions.setdefault(pin, direction.group(1) if direction else None)
                if function and direction and direction.group(1) == "output":
                    cell.trees[pin] = parse_function(function.group(1))
                    cell.functions[pin] = compile_tree(cell.trees[pin])
            if any(pin not in cell.functions for pin in cell.outputs()) and cell.state is None:
                cell.boundary = True
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    return cells, missing


def pin_of(cell, pin):
    if pin in cell.directions:
        return cell.directions[pin]
    return cell.directions.get(re.sub(r"\[\d+\]$", "", pin))


# Leaf values: random vectors whose chunks lean to 0 or 1, so that wide decodes are also hit
BIASES = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (4, 0), (4, 1)]
KEPT_CHUNKS = 4


def biased_word(generator, depth, high):
    word = generator.getrandbits(CHUNK_BITS)
    for _ in range(depth - 1):
        word = (word | generator.getrandbits(CHUNK_BITS)) if high else (word & generator.getrandbits(CHUNK_BITS))
    return word


class Sampler:
    """Leaf vectors keyed by name, the same in both netlists. Once focused, all but the first chunks are copies
    of a few columns that showed a rare difference: each such column once as it is, then copies with each leaf
    flipped in about one copy in sixteen. Counterexamples of the formal check are written into the last columns
    of the base vectors, where a focus can take them up."""

    def __init__(self, seed):
        self.seed = seed
        self.columns = None
        self.distinct = []
        self.flip_seed = 0
        self.injected = []
        self.cache = {}
        self.keys = set()

    def state(self):
        return {"seed": self.seed, "focus": self.distinct, "flip_seed": self.flip_seed, "injected": self.injected}

    @classmethod
    def from_state(cls, state):
        sampler = cls(state["seed"])
        sampler.injected = state["injected"]
        if state["focus"]:
            sampler.focus(state["focus"], state["flip_seed"])
        return sampler

    def focus(self, columns, flip_seed):
        generator = random.Random(f"{self.seed}:columns:{flip_seed}")
        count = VECTOR_BITS - KEPT_CHUNKS * CHUNK_BITS
        self.distinct = sorted(set(columns))[:count // 4]
        chosen = self.distinct + [generator.choice(self.distinct) for _ in range(count - len(self.distinct))]
        self.columns = numpy.array(chosen, dtype=numpy.int64)
        self.flip_seed = flip_seed

    def inject(self, assignment):
        self.injected.append(assignment)
        self.cache = {}
        return VECTOR_BITS - len(self.injected)

    # Write the leaves' values in some states into base columns of their own, and focus on those and the
    # columns focused before
    def pin(self, columns, keys, limit=64):
        if len(columns) > limit:
            columns = random.Random(f"{self.seed}:pin:{len(self.injected)}").sample(columns, limit)
        vectors = {key: self.vector(key) for key in keys}
        chosen = []
        for column in columns:
            chosen.append(self.inject({key: (vector >> column) & 1 for key, vector in vectors.items()}))
        self.focus(self.distinct + chosen, self.flip_seed + 1)

    def refresh(self):
        if self.columns is None:
            self.seed += 1000
            self.cache = {}
        else:
            self.flip_seed += 1000

    def base(self, key):
        if key not in self.cache:
            generator = random.Random(f"{self.seed}:{key}")
            value = generator.getrandbits(CHUNK_BITS)
            for chunk in range(1, CHUNKS):
                depth, high = BIASES[generator.randrange(len(BIASES))]
                value |= biased_word(generator, depth, high) << (chunk * CHUNK_BITS)
            for index, assignment in enumerate(self.injected):
                if key in assignment:
                    column = VECTOR_BITS - 1 - index
                    value = (value & ~(1 << column)) | (assignment[key] << column)
            self.cache[key] = value
        return self.cache[key]

    def vector(self, key):
        self.keys.add(key)
        value = self.base(key)
        if self.columns is None:
            return value
        bits = numpy.unpackbits(numpy.frombuffer(value.to_bytes(VECTOR_BITS // 8, "little"), dtype=numpy.uint8),
                                bitorder="little")
        generator = random.Random(f"{self.seed}:flip:{self.flip_seed}:{key}")
        flips = biased_word_wide(generator, VECTOR_BITS - KEPT_CHUNKS * CHUNK_BITS)
        flips &= ~((1 << len(self.distinct)) - 1)
        kept = KEPT_CHUNKS * CHUNK_BITS
        focused = bits[self.columns]
        packed = numpy.packbits(focused, bitorder="little").tobytes()
        return (value & ((1 << kept) - 1)) | ((int.from_bytes(packed, "little") ^ flips) << kept)


def biased_word_wide(generator, bits):
    word = generator.getrandbits(bits)
    for _ in range(3):
        word &= generator.getrandbits(bits)
    return word


class Design:
    """A flat netlist as cells between leaves (ports, register and macro outputs) and roots (register next
    states, macro and clock gate inputs, output ports)."""

    def __init__(self, path, cells, holds, sampler, skip_cell=None):
        say(f"reading {path}")
        netlist = Netlist(path, {})
        self.path = path
        self.ports = netlist.ports
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.holds = holds
        self.sampler = sampler
        self.values = {}
        self.port_nets = {}
        self.register_names = {}
        for name, (master, pins) in netlist.instances.items():
            if not pins or (skip_cell and skip_cell(master)):
                continue
            cell = cells.get(master)
            if cell is None:
                fail(f"no library view of {master} ({name})")
            resolved = {}
            for pin, net in pins.items():
                direction = pin_of(cell, pin)
                if direction is None:
                    fail(f"{master} has no pin {pin} ({name})")
                net = netlist.resolve(net)
                resolved[pin] = net
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.insts[name] = (master, resolved)
        for port, direction in self.ports.items():
            net = netlist.resolve(port)
            if direction == "output":
                self.loads.setdefault(net, []).append(("port", port))
            self.port_nets[port] = net
        self.kinds = {}
        for name, (master, _) in self.insts.items():
            cell = cells[master]
            self.kinds[name] = "register" if cell.state is not None else "boundary" if cell.boundary else "logic"
        self.order()
        say(f"{len(self.insts)} cells, {len(self.registers)} registers, {len(self.logic)} gates")

    def kind(self, name):
        return self.kinds[name]

    def register_key(self, name):
        return f"reg:{self.register_names.get(name, name)}"

    def connect(self, inst, pin, net):
        if inst == "port":
            fail(f"moving the output port {pin} to another net is not handled")
        master, pins = self.insts[inst]
        output = pin_of(self.cells[master], pin) == "output"
        previous = pins.get(pin)
        if previous is not None:
            if output:
                self.driver.pop(previous, None)
            else:
                self.loads[previous].remove((inst, pin))
        pins[pin] = net
        if output:
            if net in self.driver:
                fail(f"net {net} would have two drivers, {self.driver[net][0]} and {inst}")
            self.driver[net] = (inst, pin)
        else:
            self.loads.setdefault(net, []).append((inst, pin))

    def order(self):
        self.registers = [n for n in self.insts if self.kind(n) == "register"]
        logic = [n for n in self.insts if self.kind(n) == "logic"]
        waiting = {}
        ready = []
        for name in logic:
            master, pins = self.insts[name]
            cell = self.cells[master]
            count = 0
            for pin in cell.inputs():
                net = pins.get(pin)
                driver = self.driver.get(net)
                if driver and self.kind(driver[0]) == "logic":
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        self.logic = []
        while ready:
            name = ready.pop()
            self.logic.append(name)
            master, pins = self.insts[name]
            for pin in self.cells[master].outputs():
                for load, _ in self.loads.get(pins.get(pin), []):
                    if load in waiting and load != "port":
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(self.logic) != len(logic):
            fail(f"{len(logic) - len(self.logic)} gates of {self.path} lie on combinational loops")
        self.rank = {name: index for index, name in enumerate(self.logic)}

    # Leaves
    def leaf_value(self, net, holds):
        if net in ("1'b0", "1'bx", "1'bz"):
            return 0
        if net == "1'b1":
            return MASK
        driver = self.driver.get(net)
        if driver is None:
            if self.ports.get(net) == "input":
                for pattern, value in holds.items():
                    if fnmatch.fnmatchcase(net, pattern):
                        return MASK if value else 0
                return self.sampler.vector(f"port:{net}")
            return 0
        name, pin = driver
        master, _ = self.insts[name]
        cell = self.cells[master]
        if cell.state is not None:
            state = self.sampler.vector(self.register_key(name))
            return cell.functions[pin]({cell.state[0]: state, cell.state[1]: MASK ^ state}, MASK)
        return self.sampler.vector(f"pin:{name}/{pin}")

    # Values of every net with the held inputs as given, and again with them flipped, which tells a constant
    # from a net that only the held inputs make constant
    def simulate(self):
        self.values = self.run(self.holds)
        self.alt_values = self.run({name: 1 - value for name, value in self.holds.items()})

    def run(self, holds):
        values = {}
        for net in list(self.driver) + list(self.loads):
            if net not in values:
                driver = self.driver.get(net)
                if driver is None or self.kind(driver[0]) != "logic":
                    values[net] = self.leaf_value(net, holds)
        for name in self.logic:
            self.evaluate(name, values, values)
        return values

    def evaluate(self, name, values, out, overrides=None, base=None):
        base = self.values if base is None else base
        master, pins = self.insts[name]
        cell = self.cells[master]
        inputs = {}
        for pin in cell.inputs():
            if overrides and (name, pin) in overrides:
                inputs[pin] = overrides[(name, pin)]
            else:
                net = pins.get(pin)
                inputs[pin] = values[net] if net in values else base.get(net, 0)
        for pin in cell.outputs():
            if pin in pins:
                out[pins[pin]] = cell.functions[pin](inputs, MASK)

    # Roots
    def roots(self, ignore):
        roots = {}
        for name, (master, pins) in self.insts.items():
            cell = self.cells[master]
            kind = self.kind(name)
            if kind == "register":
                roots[self.register_key(name)] = (name, None)
            elif kind == "boundary":
                for pin in cell.inputs():
                    if pin in pins and cell.directions.get(pin) == "input":
                        roots[f"pin:{name}/{pin}"] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, p) for p in ignore):
                roots[f"port:{port}"] = ("port", port)
        return roots

    def root_value(self, root, values=None, overrides=None):
        name, pin = root
        values = values if values is not None else self.values

        def net_value(inst, pin_name, net):
            if overrides and (inst, pin_name) in overrides:
                return overrides[(inst, pin_name)]
            return values[net] if net in values else self.values.get(net, 0)

        if name == "port":
            net = self.port_nets[pin]
            return net_value("port", pin, net)
        master, pins = self.insts[name]
        cell = self.cells[master]
        if pin is None:
            inputs = {p: net_value(name, p, pins.get(p)) for p in cell.inputs()}
            return cell.next_state(inputs, MASK)
        return net_value(name, pin, pins.get(pin))

    # Fan-out of changed pins
    def resimulate(self, overrides, base=None):
        base = self.values if base is None else base
        changed = {}
        start = {name for name, _ in overrides}
        queue = sorted((self.rank[n] for n in start if n in self.rank))
        pending = set(queue)
        heapq.heapify(queue)
        reached = set(start)
        while queue:
            rank = heapq.heappop(queue)
            name = self.logic[rank]
            before = {}
            master, pins = self.insts[name]
            self.evaluate(name, changed, before, overrides, base)
            for pin in self.cells[master].outputs():
                net = pins.get(pin)
                if net is None:
                    continue
                if before[net] == changed.get(net, base.get(net)):
                    continue
                changed[net] = before[net]
                for load, _ in self.loads.get(net, []):
                    reached.add(load)
                    if load in self.rank and self.rank[load] not in pending:
                        pending.add(self.rank[load])
                        heapq.heappush(queue, self.rank[load])
        return changed, reached

    def fanin_nets(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and self.kind(driver[0]) == "logic":
                master, pins = self.insts[driver[0]]
                stack.extend(pins[p] for p in self.cells[master].inputs() if p in pins)
        return seen

    def fanin_cells(self, root):
        name, pin = root
        if name == "port":
            nets = [self.port_nets[pin]]
        else:
            master, pins = self.insts[name]
            cell = self.cells[master]
            nets = [pins[p] for p in ([pin] if pin else cell.inputs()) if p in pins]
        cells = set()
        for net in self.fanin_nets(nets):
            driver = self.driver.get(net)
            if driver and self.kind(driver[0]) == "logic":
                cells.add(driver[0])
        return cells, nets

    def fanout_nets(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in self.loads.get(net, []):
                if load != "port" and self.kind(load) == "logic":
                    master, pins = self.insts[load]
                    stack.extend(pins[p] for p in self.cells[master].outputs() if p in pins)
        return seen

    def is_buffer(self, name):
        return self.kind(name) == "logic" and self.cells[self.insts[name][0]].is_buffer()

    # Buffer trees
    def buffer_class(self, net):
        while True:
            driver = self.driver.get(net)
            if not driver or not self.is_buffer(driver[0]):
                break
            master, pins = self.insts[driver[0]]
            net = pins[self.cells[master].inputs()[0]]
        members = []
        stack = [net]
        while stack:
            current = stack.pop()
            members.append(current)
            for load, _ in self.loads.get(current, []):
                if load != "port" and self.is_buffer(load):
                    master, pins = self.insts[load]
                    output = pins[self.cells[master].outputs()[0]]
                    if self.ports.get(output) != "output":
                        stack.append(output)
        return net, members

    def class_loads(self, members):
        inside = set(members)
        loads = []
        for net in members:
            for load, pin in self.loads.get(net, []):
                if load != "port" and self.is_buffer(load):
                    master, pins = self.insts[load]
                    if pins[self.cells[master].outputs()[0]] in inside:
                        continue
                loads.append((load, pin))
        return loads


def clock_source(design, name):
    """The port that clocks a register, through buffers and inverters of the tree."""
    master, pins = design.insts[name]
    net = pins.get("CLK")
    for _ in range(200):
        driver = design.driver.get(net)
        if driver is None:
            return net if design.ports.get(net) == "input" else None
        inst, _ = driver
        if design.kind(inst) != "logic":
            return None
        inst_master, inst_pins = design.insts[inst]
        inputs = design.cells[inst_master].inputs()
        if len(inputs) != 1:
            return None
        net = inst_pins[inputs[0]]
    return None


# Formal check
TRUTH_CACHE = {}


def truth_rows(function, inputs):
    width = 1 << len(inputs)
    mask = (1 << width) - 1
    values = {}
    for index, pin in enumerate(inputs):
        values[pin] = sum(1 << row for row in range(width) if (row >> index) & 1)
    result = function(values, mask)
    return ["".join("1" if (row >> index) & 1 else "0" for index in range(len(inputs))) + " 1"
            for row in range(width) if (result >> row) & 1]


def cell_rows(cell, pin, inputs, next_state=False):
    key = (cell.name, pin, tuple(inputs), next_state)
    if key not in TRUTH_CACHE:
        function = cell.next_state if next_state else cell.functions[pin]
        TRUTH_CACHE[key] = truth_rows(function, inputs)
    return TRUTH_CACHE[key]


class Blif:
    """One side of the formal check. Leaves become inputs named by their keys and roots outputs, so that both
    sides share names."""

    def __init__(self, leaf_names):
        self.leaf_names = leaf_names
        self.lines = []
        self.net_names = {}
        self.leaves = set()

    def leaf(self, key):
        self.leaves.add(key)
        if key not in self.leaf_names:
            self.leaf_names[key] = f"i{len(self.leaf_names)}"
        return self.leaf_names[key]

    def name(self, design, net, prefix):
        key = (id(design), prefix, net)
        if key not in self.net_names:
            self.net_names[key] = f"n{len(self.net_names)}"
        return self.net_names[key]

    def gate(self, inputs, output, rows):
        self.lines.append(".names " + " ".join(inputs + [output]))
        self.lines.extend(rows)

    def nets(self, design, nets, prefix="", pin_nets=None):
        pin_nets = pin_nets or {}

        def input_name(inst, pin, net):
            if (inst, pin) in pin_nets:
                return pin_nets[(inst, pin)]
            if net is None:
                return self.constant(0)
            return self.name(design, net, prefix)

        for net in nets:
            output = self.name(design, net, prefix)
            if net in ("1'b0", "1'bx", "1'bz"):
                self.gate([], output, [])
                continue
            if net == "1'b1":
                self.gate([], output, ["1"])
                continue
            driver = design.driver.get(net)
            if driver is None:
                if design.ports.get(net) == "input":
                    held = [value for pattern, value in design.holds.items() if fnmatch.fnmatchcase(net, pattern)]
                    if held:
                        self.gate([], output, ["1"] if held[0] else [])
                    else:
                        self.gate([self.leaf(f"port:{net}")], output, ["1 1"])
                else:
                    self.gate([], output, [])
                continue
            inst, pin = driver
            master, pins = design.insts[inst]
            cell = design.cells[master]
            kind = design.kind(inst)
            if kind == "logic":
                inputs = cell.inputs()
                self.gate([input_name(inst, p, pins.get(p)) for p in inputs], output,
                          cell_rows(cell, pin, inputs))
            elif kind == "register":
                state = self.leaf(design.register_key(inst))
                function = cell.functions[pin]
                rows = truth_rows(lambda v, m: function({cell.state[0]: v["s"], cell.state[1]: m ^ v["s"]}, m),
                                  ["s"])
                self.gate([state], output, rows)
            else:
                self.gate([self.leaf(f"pin:{inst}/{pin}")], output, ["1 1"])

    def constant(self, value):
        name = f"const{value}"
        if ("const", value) not in self.net_names:
            self.net_names[("const", value)] = name
            self.gate([], name, ["1"] if value else [])
        return name

    def roots(self, design, roots, root_names, pin_nets=None):
        pin_nets = pin_nets or {}
        for key, (inst, pin) in roots.items():
            if key not in root_names:
                continue
            output = root_names[key]
            if inst == "port":
                net = design.port_nets[pin]
                self.gate([pin_nets.get(("port", pin), self.name(design, net, ""))], output, ["1 1"])
                continue
            master, pins = design.insts[inst]
            cell = design.cells[master]
            if pin is None:
                inputs = cell.inputs()
                names = [pin_nets.get((inst, p)) or (self.name(design, pins[p], "") if pins.get(p) is not None
                                                     else self.constant(0)) for p in inputs]
                self.gate(names, output, cell_rows(cell, None, inputs, next_state=True))
            else:
                net = pins.get(pin)
                name = pin_nets.get((inst, pin)) or (self.name(design, net, "") if net is not None
                                                     else self.constant(0))
                self.gate([name], output, ["1 1"])

    def write(self, path, inputs, outputs):
        text = [".model side", ".inputs " + " ".join(inputs), ".outputs " + " ".join(outputs)]
        text.extend(self.lines)
        text.append(".end")
        pathlib.Path(path).write_text("\n".join(text) + "\n")


def formal_check(old_blif, new_blif, folder, root_names):
    """Compare both sides; returns None when they are equal, else a counterexample as leaf values."""
    inputs = sorted(set(old_blif.leaf_names[k] for k in old_blif.leaves | new_blif.leaves),
                    key=lambda name: int(name[1:]))
    outputs = sorted(root_names.values(), key=lambda name: int(name[1:]))
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    old_blif.write(folder / "old.blif", inputs, outputs)
    new_blif.write(folder / "new.blif", inputs, outputs)
    old_path, new_path = folder / "old.blif", folder / "new.blif"

    # Decide with the AIG engine first, which is the faster prover here
    verdict = run_abc(f"read_blif {new_path}; strash; &get -n; &w {folder / 'new.aig'}; read_blif {old_path}; "
                      f"strash; &get -n; &cec {folder / 'new.aig'}", folder / "cec.log")
    if "Networks are equivalent" in verdict:
        return None
    if "NOT EQUIVALENT" not in verdict:
        fail(f"the formal check gave no verdict; see {folder / 'cec.log'}")

    # Counterexample
    run_abc(f"miter {old_path} {new_path}; strash; iprove; write_cex -n {folder / 'cex.txt'}", folder / "cex.log")
    keys = {name: key for key, name in old_blif.leaf_names.items()}
    assignment = {}
    cex = folder / "cex.txt"
    if cex.exists():
        for name, value in re.findall(r"^(\w+)@0=([01])", cex.read_text(), re.M):
            if name in keys:
                assignment[keys[name]] = int(value)
    if not assignment:
        fail(f"the formal check found a difference but gave no counterexample; see {folder / 'cex.log'}")
    return assignment


def run_abc(commands, log):
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True, timeout=FORMAL_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"the formal check did not end within {FORMAL_TIMEOUT} s")
    pathlib.Path(log).write_text(result.stdout + result.stderr)
    return result.stdout


def parse_holds(words):
    holds = {}
    for word in words or []:
        name, value = word.split("=")
        holds[name] = int(value)
    return holds


def vector_text(value):
    return f"{bin(value).count('1')}/{VECTOR_BITS}"


# Find step
def find(args):
    holds = parse_holds(args.hold)
    wanted = set()
    for path in (args.old, args.new):
        for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", pathlib.Path(path).read_text(), re.M):
            wanted.add(match.group(1))
    wanted -= {"module", "input", "output", "wire", "assign", "inout"}
    wanted |= set(SPARE_MASTERS.values())
    say(f"reading libraries for {len(wanted)} masters")
    cells, missing = read_cells(args.lib, wanted)
    physical = {m for m in missing if re.match(r"(FILLER|TAPCELL|DECAP)", m)}
    if set(missing) - physical:
        fail(f"no library view of {sorted(set(missing) - physical)[:5]}")

    def skip_cell(master):
        return master in physical

    sampler = Sampler(args.seed)
    old = Design(args.old, cells, holds, sampler, skip_cell)
    new = Design(args.new, cells, holds, sampler, skip_cell)

    old_roots = old.roots(args.ignore)
    new_roots = new.roots(args.ignore)
    spare_only = sorted(k for k in set(old_roots) - set(new_roots) if SPARE_RE.match(k.split(":", 1)[1].split("/")[0]))
    old_only = sorted(set(old_roots) - set(new_roots) - set(spare_only))
    new_only = sorted(set(new_roots) - set(old_roots))
    say(f"{len(old_roots)} roots in the layout, {len(new_roots)} in the new netlist, {len(spare_only)} of spares")
    for key in old_only[:10]:
        say(f"only in the layout: {key}")
    new_registers = [k[4:] for k in new_only if k.startswith("reg:")]
    others = [k for k in new_only if not k.startswith("reg:")]
    if others:
        fail(f"new macros, clock gates or ports cannot come from spares: {others[:5]}")
    for name in new_registers:
        say(f"new register {name}")
    if old_only and not args.allow_removed:
        fail(f"{len(old_only)} roots of the layout are gone from the new netlist, as {old_only[:3]}")
    matched = sorted(set(old_roots) & set(new_roots))
    search = Search(old, new, old_roots, new_roots, matched, new_registers)

    # Changes, one rerouted signal at a time
    search.simulate()
    failing = search.differing([])
    say(f"{len(failing)} of {len(matched)} roots differ")
    for key in failing:
        say(f"differs: {key} in {vector_text(search.difference(key, {}, {}))} states")
    if not failing and not new_registers:
        fail("the netlists do not differ")
    rectifications = []
    verified = False
    focused = set()
    focus_rounds = 0
    formal_rounds = 0
    while True:
        remaining = search.differing(rectifications)
        if not remaining:
            if not verified:
                sampler.refresh()
                search.simulate()
                say("checking the changes on fresh states")
                verified = True
                continue
            say("checking the changes formally")
            result = check_formally(search, rectifications, pathlib.Path(args.out) / "formal")
            if result is None:
                say("the changed layout equals the new netlist at every root, formally")
                break
            formal_rounds += 1
            if formal_rounds > args.max_changes:
                fail(f"the formal check still finds differences after {formal_rounds} rounds")
            column = sampler.inject(result)
            sampler.focus(sampler.distinct + [column], sampler.flip_seed + 1)
            focus_rounds = 0
            search.simulate()
            differing = search.differing(rectifications)
            if not differing:
                fail("the formal check's counterexample shows no difference in simulation")
            say(f"formal check: {', '.join(differing[:3])} differ in a state that simulation missed")
            verified = False
            continue
        verified = False
        rare = [key for key in remaining if len(search.columns([key], rectifications)) < args.least_states]
        if rare and tuple(rare) not in focused and focus_rounds < 2:
            focused.add(tuple(rare))
            focus_rounds += 1
            columns = search.columns(rare, rectifications)
            say(f"{len(rare)} roots differ in only {len(columns)} states; taking more states around those")
            sampler.pin(columns, sampler.keys)
            search.simulate()
            continue
        if len(rectifications) == args.max_changes:
            fail(f"{len(remaining)} roots still differ after {args.max_changes} changes, as {remaining[:3]}; "
                 "no small rectification found")
        best = search_step(search, remaining, rectifications, args)
        if best is None:
            fail(f"no single rerouted signal mends any of the {len(remaining)} differing roots left, as "
                 f"{remaining[:3]}; no small rectification found")
        del best["rank"]
        rectifications.append(best)
        focus_rounds = 0
        built = (f"{best['resub']['gate']} of {' and '.join(best['resub']['inputs'])}" if best["resub"]
                 else f"{best['cost']} cells of the new netlist")
        say(f"change {len(rectifications)}: loads of {best['signal']} ({len(best['loads'])} pins) take new net "
            f"{best['function']} ({built}), {len(best['fixed'])} roots mended in {best['care']} states")
    say(f"{len(rectifications)} changes mend every root")

    patch = build_patch(old, new, rectifications, new_registers, search.by_value, cells, args)
    patch["rectifications"] = rectifications
    patch["failing"] = failing
    patch["holds"] = holds
    patch["sampler"] = sampler.state()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "find.json").write_text(json.dumps(patch, indent=1) + "\n")
    write_patch_module(patch, out / "patch_logic.v")
    say(f"patch logic of {len(patch['cells'])} new-netlist cells, {len(patch['inputs'])} inputs and "
        f"{len(patch['outputs'])} outputs in {out / 'patch_logic.v'}")


def check_formally(search, rectifications, folder):
    """The layout with each change's loads on the new netlist's cone of its function, against the new netlist."""
    old, new = search.old, search.new
    leaf_names = {}
    root_names = {key: f"o{index}" for index, key in enumerate(search.matched)}
    old_side, new_side = Blif(leaf_names), Blif(leaf_names)
    cone = set()
    for rect in rectifications:
        if not rect.get("resub"):
            cone |= new.fanin_nets([rect["function"]])
    old_side.nets(new, sorted(cone), prefix="patch")
    pin_nets = {}
    for index, rect in enumerate(rectifications):
        if rect.get("resub"):
            name = f"resub{index}"
            function = RESUB_GATES[rect["resub"]["gate"]][0]
            old_side.gate([old_side.name(old, net, "") for net in rect["resub"]["inputs"]], name,
                          truth_rows(lambda v, m: function(v["a"], v["b"]) & m, ["a", "b"]))
        else:
            name = old_side.name(new, rect["function"], "patch")
        for load in rect["loads"]:
            pin_nets[tuple(load)] = name
    old_side.nets(old, sorted(set(old.driver) | set(old.loads)), pin_nets=pin_nets)
    old_side.roots(old, search.old_roots, root_names, pin_nets)
    new_side.nets(new, sorted(set(new.driver) | set(new.loads)))
    new_side.roots(new, search.new_roots, root_names)
    return formal_check(old_side, new_side, folder, root_names)


class Search:
    def __init__(self, old, new, old_roots, new_roots, matched, new_registers):
        self.old = old
        self.new = new
        self.old_roots = old_roots
        self.new_roots = new_roots
        self.matched = matched
        self.new_registers = new_registers

    def simulate(self):
        old, new = self.old, self.new
        old.simulate()
        new.simulate()
        for net, value in (("1'b0", 0), ("1'b1", MASK)):
            new.values[net] = new.alt_values[net] = value
        self.targets = {key: new.root_value(self.new_roots[key]) for key in self.matched}

        # Layout signals by value
        self.by_value = {}
        for net, value in old.values.items():
            if net.startswith("1'b") or not (old.driver.get(net) or old.ports.get(net) == "input"):
                continue
            self.by_value.setdefault((value, old.alt_values[net]), []).append(net)
        say(f"simulated both netlists over {VECTOR_BITS} states")

    def overrides(self, rectifications):
        overrides = {}
        for rect in rectifications:
            value = self.new.values[rect["function"]]
            for load in rect["loads"]:
                overrides[tuple(load)] = value
        return overrides

    def difference(self, key, changed, overrides):
        return self.old.root_value(self.old_roots[key], changed, overrides) ^ self.targets[key]

    def differing(self, rectifications):
        overrides = self.overrides(rectifications)
        changed, _ = self.old.resimulate(overrides) if overrides else ({}, set())
        return [key for key in self.matched if self.difference(key, changed, overrides)]

    def columns(self, keys, rectifications):
        overrides = self.overrides(rectifications)
        changed, _ = self.old.resimulate(overrides) if overrides else ({}, set())
        union = 0
        for key in keys:
            union |= self.difference(key, changed, overrides)
        return [index for index in range(VECTOR_BITS) if (union >> index) & 1]

    # Candidate functions
    def functions(self, keys):
        cone = set()
        for key in list(keys) + [f"reg:{n}" for n in self.new_registers]:
            _, nets = self.new.fanin_cells(self.new_roots[key])
            cone |= self.new.fanin_nets(nets)
        # Constants too, which synthesis may have folded into the logic that reads them
        functions = {(0, 0): "1'b0", (MASK, MASK): "1'b1"}
        for net in sorted(cone):
            if net in self.new.values:
                functions.setdefault((self.new.values[net], self.new.alt_values[net]), net)
        return functions


def search_step(search, remaining, rectifications, args):
    old, new, old_roots, targets = search.old, search.new, search.old_roots, search.targets
    overrides = search.overrides(rectifications)
    functions = search.functions(remaining)
    cone_cells = set()
    nets = set()
    for key in remaining:
        cells, root_nets = old.fanin_cells(old_roots[key])
        cone_cells |= cells
        nets |= old.fanin_nets(root_nets)
    classes = {}
    for net in nets:
        if net.startswith("1'b"):
            continue
        source, members = old.buffer_class(net)
        classes.setdefault(source, members)
    say(f"trying {len(classes)} signals of the layout against {len(functions)} functions of the new netlist, "
        f"for {len(remaining)} differing roots")

    # Force each signal's loads to 0 and to 1, which tells in which states the new value must be 1 or 0
    root_of = {}
    for key, root in old_roots.items():
        root_of.setdefault(root[0], []).append(key)
    candidates = []
    # A signal's loads are taken either all the way down its buffers, or at its own net alone, which moves its
    # buffers whole. Port nets are taken only whole, because the port buffers must stay on their ports.
    variants = []
    for source, members in classes.items():
        variants.append((source, old.class_loads(members), len(members) == 1))
        if len(members) > 1 and old.ports.get(source) != "input":
            variants.append((source, [load for load in old.loads.get(source, [])], True))
    for source, loads, head in variants:
        loads = [load for load in loads if load[0] in cone_cells or
                 any(k in remaining for k in root_of.get(load[0], []))]
        loads = [load for load in loads if load not in overrides]
        if not loads:
            continue
        forced = []
        for value in (0, MASK):
            trial = dict(overrides)
            for load in loads:
                trial[load] = value
            trial_changed, reached = old.resimulate(trial)
            forced.append((trial_changed, trial, reached))
        keys = set()
        for inst in forced[0][2] | forced[1][2]:
            keys.update(root_of.get(inst, []))
        for load in loads:
            if load[0] == "port":
                keys.add(f"port:{load[1]}")
        keys = [k for k in keys if k in targets]
        failing = set(remaining)
        hard_one, hard_zero = 0, 0
        soft = []
        for key in keys:
            zero = search.difference(key, forced[0][0], forced[0][1])
            one = search.difference(key, forced[1][0], forced[1][1])
            if key in failing:
                if not zero & one:
                    soft.append((key, zero, one))
            else:
                hard_one |= zero
                hard_zero |= one
        if hard_one & hard_zero:
            continue
        soft = [(key, zero, one) for key, zero, one in soft if not (zero & hard_zero) and not (one & hard_one)]
        if soft:
            candidates.append((len(soft), source, loads, hard_one, hard_zero, soft, head))
    candidates.sort(key=lambda c: (-c[0], c[1], not c[6]))

    # Take the signal whose new function mends the most roots without breaking another, and of those functions
    # the one that needs the fewest cells. Resubstitution reads the layout's signals as the changes so far left
    # them, in both settings of the held inputs.
    alt_overrides = {}
    for rect in rectifications:
        for load in rect["loads"]:
            alt_overrides[tuple(load)] = new.alt_values[rect["function"]]
    changed_main = old.resimulate(overrides)[0] if overrides else {}
    changed_alt = old.resimulate(alt_overrides, old.alt_values)[0] if overrides else {}

    def pair(net):
        return (changed_main.get(net, old.values[net]), changed_alt.get(net, old.alt_values[net]))

    best = None
    for bound, source, loads, hard_one, hard_zero, soft, head in candidates:
        if best is not None and bound < best["count"]:
            break
        all_one = hard_one
        all_zero = hard_zero
        for _, zero, one in soft:
            all_one |= zero
            all_zero |= one
        whole = not (all_one & all_zero)
        load_cells = {load[0] for load in loads}
        excluded = old.fanout_nets({old.insts[inst][1][pin] for inst in load_cells
                                    if inst != "port" and old.kind(inst) == "logic"
                                    for pin in old.cells[old.insts[inst][0]].outputs() if pin in old.insts[inst][1]})
        for (value, alt), net in functions.items():
            if (value & hard_zero) or ((MASK ^ value) & hard_one):
                continue
            if value == old.values.get(source):
                continue
            if whole and not ((value & all_zero) or ((MASK ^ value) & all_one)):
                fixed = [key for key, _, _ in soft]
            else:
                fixed = [key for key, zero, one in soft if not ((value & one) or ((MASK ^ value) & zero))]
            if not fixed or (best is not None and len(fixed) < best["count"]):
                continue
            frontier = set()
            cost = patch_size(old, new, net, search.by_value, frontier)
            if cost is None:
                continue
            resub = None
            if cost > 1:
                resub = resubstitute(pair, (value, alt), divisors(old, source, frontier, excluded))
                if resub:
                    cost = 1

            # Of equal patches, a tie cell beats a signal that only happens to hold the value where it matters,
            # and a change at the signal's own net beats one behind its buffers, far from where it starts
            constant = value in (0, MASK) and alt == value
            rank = (len(fixed), -cost, constant, head, -len(loads))
            if best is None or rank > best["rank"]:
                care = hard_one | hard_zero
                for key, zero, one in soft:
                    if key in fixed:
                        care |= zero | one
                best = {"rank": rank, "count": len(fixed), "cost": cost, "signal": source, "function": net,
                        "resub": resub, "care": bin(care).count("1"),
                        "loads": [list(load) for load in sorted(loads)], "fixed": sorted(fixed)}
    return best


def patch_size(old, new, net, by_value, frontier=None):
    """Cells of the new netlist above the layout's signals that the patch of one net needs; None if it reaches
    a macro or a port that the layout lacks, or grows past 200 cells. The layout's signals where it ends go into
    frontier."""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        value = (new.values[current], new.alt_values[current])
        for key in (value, (MASK ^ value[0], MASK ^ value[1])):
            if key in by_value and frontier is not None:
                frontier.update(by_value[key][:4])
        if value in by_value or (MASK ^ value[0], MASK ^ value[1]) in by_value:
            continue
        driver = new.driver.get(current)
        if driver is None or new.kind(driver[0]) != "logic":
            if driver and new.kind(driver[0]) == "register":
                continue
            return None
        cells.add(driver[0])
        master, pins = new.insts[driver[0]]
        stack.extend(pins[p] for p in new.cells[master].inputs() if p in pins)
        if len(cells) > 200:
            return None
    return len(cells)


# Resubstitution gates
RESUB_GATES = {
    "nand2": (lambda a, b: MASK ^ (a & b), "~({} & {})"),
    "nor2": (lambda a, b: MASK ^ (a | b), "~({} | {})"),
    "xnor2": (lambda a, b: MASK ^ (a ^ b), "~({} ^ {})"),
}


def divisors(old, source, frontier, excluded, depth=3, limit=48):
    nets = []
    level = [source]
    seen = set()
    for _ in range(depth + 1):
        following = []
        for net in level:
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            if net not in excluded:
                nets.append(net)
            driver = old.driver.get(net)
            if driver and old.kind(driver[0]) == "logic":
                master, pins = old.insts[driver[0]]
                following.extend(pins[p] for p in old.cells[master].inputs() if p in pins)
        level = following
    nets.extend(n for n in sorted(frontier) if n not in seen and n not in excluded)
    return nets[:limit]


def resubstitute(pair, target, nets):
    value, alt = target
    pairs = {net: pair(net) for net in nets}
    # Islands hold two of each simple gate and one XNOR, so those come first
    for kind, (function, _) in RESUB_GATES.items():
        for first_index, first in enumerate(nets):
            first_pair = pairs[first]
            for second in nets[first_index + 1:]:
                second_pair = pairs[second]
                if function(first_pair[0], second_pair[0]) == value and function(first_pair[1], second_pair[1]) == alt:
                    return {"gate": kind, "inputs": [first, second]}
    return None


def build_patch(old, new, rectifications, new_registers, by_value, cells, args):
    """The new netlist's cells between the layout's signals and the patch outputs, with new registers'
    next-state logic, as the function that the spares must build."""
    moved = set()
    for rect in rectifications:
        for load in rect["loads"]:
            moved.add(load[0])
    moved_nets = set()
    for inst in moved:
        if inst != "port" and old.kind(inst) == "logic":
            master, pins = old.insts[inst]
            moved_nets |= {pins[p] for p in old.cells[master].outputs() if p in pins}
    loop_nets = old.fanout_nets(moved_nets)

    def layout_signal(value):
        for polarity, key in ((0, value), (1, (MASK ^ value[0], MASK ^ value[1]))):
            nets = [n for n in by_value.get(key, []) if n not in loop_nets]
            if nets:
                return polarity, nets
        return None

    def ordered_taps(nets, net):
        named = not re.fullmatch(r"_\d+_|net\d+", net)
        ordered = sorted(nets, key=lambda n: (not (named and n == net), not tie_driven(old, n), n))
        ties = [n for n in ordered if tie_driven(old, n)]
        return ties + [n for n in ordered if n not in ties][:max(0, args.taps - len(ties))]

    inputs = {}
    input_names = {}

    def tap(layout_value, nets, net):
        if layout_value not in input_names:
            name = f"in_{len(inputs)}"
            input_names[layout_value] = name
            opposite = by_value.get((MASK ^ layout_value[0], MASK ^ layout_value[1]), [])
            inputs[name] = {"nets": ordered_taps(nets, net),
                            "complement": ordered_taps([n for n in opposite if n not in loop_nets], net)}
        return input_names[layout_value]

    outputs = []
    patch_cells = []
    seen = {}
    registers = []

    def visit(net):
        if net in seen:
            return seen[net]
        value = (new.values[net], new.alt_values[net])
        driver = new.driver.get(net)
        found = layout_signal(value)
        if found and not (driver and driver[0] in new_registers):
            polarity, nets = found
            layout_value = value if polarity == 0 else (MASK ^ value[0], MASK ^ value[1])
            seen[net] = ("~" if polarity else "") + tap(layout_value, nets, net)
            return seen[net]
        if driver is None:
            fail(f"new net {net} has no driver and no equal signal in the layout")
        inst, pin = driver
        if new.kind(inst) == "register":
            if inst not in new_registers:
                fail(f"register {inst} is in both netlists, but its output {net} matches no signal of the layout")
            if inst not in registers:
                registers.append(inst)
            seen[net] = f"reg_{registers.index(inst)}_{pin}"
            return seen[net]
        if new.kind(inst) != "logic":
            fail(f"new net {net} comes from {inst}, which spares cannot build")
        master, pins = new.insts[inst]
        cell = new.cells[master]
        names = {p: visit(pins[p]) for p in cell.inputs() if p in pins}
        wire = f"w_{len(patch_cells)}"
        patch_cells.append({"name": inst, "master": master, "pin": pin, "wire": wire,
                            "expression": tree_verilog(cell.trees[pin], names)})
        seen[net] = wire
        return wire

    for index, rect in enumerate(rectifications):
        if rect.get("resub"):
            # The gate reads the signals themselves, whose values may stand behind other changes' loads
            names = []
            for net in rect["resub"]["inputs"]:
                if ("net", net) not in input_names:
                    input_names[("net", net)] = f"in_{len(inputs)}"
                    inputs[input_names[("net", net)]] = {"nets": [net], "complement": []}
                names.append(input_names[("net", net)])
            expression = RESUB_GATES[rect["resub"]["gate"]][1].format(*names)
        else:
            expression = visit(rect["function"])
        outputs.append({"name": f"out_{index}", "expression": expression, "kind": "signal", "change": index})

    # New registers
    flops = []
    done = 0
    while done < len(registers):
        inst = registers[done]
        done += 1
        master, pins = new.insts[inst]
        cell = new.cells[master]
        if len(cell.inputs()) != 2 or "CLK" not in pins:
            fail(f"new register {inst} ({master}) has more than a clock and a data input")
        data_pin = [p for p in cell.inputs() if p != "CLK"][0]
        expression = visit(pins[data_pin])
        domain = clock_source(new, inst)
        if domain is None:
            fail(f"new register {inst} is clocked through a gate; spare flops sit on plain leaf nets")
        invert = flop_polarity(cell, data_pin, cells[SPARE_MASTERS["ff"]])
        outputs.append({"name": f"d_{done - 1}", "expression": ("~" if invert else "") + f"({expression})",
                        "kind": "register", "register": inst})
        state_pins = {}
        for pin in cell.outputs():
            tree = cell.trees[pin]
            state_pins[pin] = 0 if tree == ("pin", cell.state[0]) else 1
        flops.append({"name": inst, "master": master, "domain": domain, "outputs": state_pins,
                      "clock": pins["CLK"]})
    return {"inputs": inputs, "outputs": outputs, "cells": patch_cells, "registers": flops}


def tie_driven(design, net):
    driver = design.driver.get(net)
    if driver is None:
        return False
    master, _ = design.insts[driver[0]]
    return design.cells[master].trees.get(driver[1], ("",))[0] == "const"


def flop_polarity(cell, data_pin, spare):
    """Whether the spare flop, with scan off, needs the data of the new register inverted."""
    sample = Sampler(0).vector("flop")
    other = Sampler(1).vector("flop")
    ours = cell.next_state({data_pin: sample}, MASK)
    spares = spare.next_state({"D": sample, "SE": 0, "SI": other}, MASK)
    if ours == spares:
        return False
    if ours == MASK ^ spares:
        return True
    fail(f"{cell.name} and the spare flop {spare.name} store their data differently")


def write_patch_module(patch, path):
    lines = ["// Patch logic for the spare cells", "module metal_patch ("]
    ports = [f"  input {name}" for name in patch["inputs"]]
    for index, flop in enumerate(patch["registers"]):
        ports.append(f"  input reg_{index}_state")
    ports += [f"  output {output['name']}" for output in patch["outputs"]]
    lines.append(",\n".join(ports))
    lines.append(");")
    for index, flop in enumerate(patch["registers"]):
        for pin, polarity in flop["outputs"].items():
            lines.append(f"  wire reg_{index}_{pin} = {'~' if polarity else ''}reg_{index}_state;")
    for cell in patch["cells"]:
        lines.append(f"  wire {cell['wire']} = {cell['expression']};")
    for output in patch["outputs"]:
        lines.append(f"  assign {output['name']} = {output['expression']};")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# Layout places
def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro, pin, block = None, None, False
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin, block = words[1], None, False
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and block and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and block and pin and len(words) >= 5 and words[0] == "RECT":
                box = [float(word) for word in words[1:5]]
                pins.setdefault(macro, {}).setdefault(pin, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return sizes, pins


def read_places(path, sizes):
    places, origins = {}, {}
    units = 1000.0
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS") or line.startswith("PINS"):
                section = line.split()[0]
                pending = ""
            elif line.startswith("END "):
                section = None
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                statement, pending = pending, ""
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                     r"\s*(\w+)", statement)
                    if match:
                        name = match.group(1).replace("\\", "")
                        width, height = sizes.get(match.group(2), (0.0, 0.0))
                        x, y = int(match.group(3)) / units, int(match.group(4)) / units
                        places[name] = (x + width / 2, y + height / 2)
                        origins[name] = (match.group(2), x, y, match.group(5))
                else:
                    match = re.match(r"\s*-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     statement)
                    if match and "USE POWER" not in statement and "USE GROUND" not in statement:
                        places["port:" + match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                                               int(match.group(3)) / units)
    return places, origins


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Layout:
    """The spare base as the mapping sees it: cells and their places, and its spares, free or used."""

    def __init__(self, design, places, origins, sizes, pins):
        self.design = design
        self.places = places
        self.origins = origins
        self.sizes = sizes
        self.pins = pins
        self.spares = {}
        self.islands = {}
        for name, (master, pins) in design.insts.items():
            match = SPARE_RE.match(name)
            if not match or match.group(2) not in SPARE_MASTERS:
                continue
            island, kind = match.group(1), match.group(2)
            if SPARE_MASTERS[kind] != master:
                fail(f"spare {name} is a {master}, not a {SPARE_MASTERS[kind]}")
            if name not in places:
                fail(f"spare {name} is not placed in the DEF")
            self.spares[name] = {"island": island, "type": kind, "free": self.is_free(name),
                                 "place": places[name]}
            self.islands.setdefault(island, []).append(name)
            if kind in FLOP_DOMAINS:
                domain = clock_source(design, name)
                if domain != FLOP_DOMAINS[kind]:
                    fail(f"spare flop {name} is clocked from {domain}, not {FLOP_DOMAINS[kind]}")

    def is_free(self, name):
        design = self.design
        master, pins = design.insts[name]
        cell = design.cells[master]
        if cell.state is not None:
            return tie_driven(design, pins.get("D"))
        for pin in cell.inputs():
            if pins.get(pin) is not None and not tie_driven(design, pins[pin]):
                return False
        for pin in cell.outputs():
            if [load for load in design.loads.get(pins.get(pin), [])]:
                return False
        return True

    def place(self, inst):
        if inst == "port":
            return None
        return self.places.get(inst)

    # A block's pin where its LEF has it, in the block's orientation; any other cell's centre
    def pin_place(self, inst, pin):
        if inst == "port":
            return self.places.get(f"port:{pin}")
        master, x, y, orient = self.origins.get(inst, (None, 0, 0, "N"))
        offset = self.pins.get(master, {}).get(pin)
        if offset is None:
            return self.places.get(inst)
        width, height = self.sizes[master]
        px, py = offset
        if orient == "S":
            px, py = width - px, height - py
        elif orient == "FN":
            px = width - px
        elif orient == "FS":
            py = height - py
        elif orient != "N":
            return self.places.get(inst)
        return (x + px, y + py)

    def net_places(self, net):
        points = []
        driver = self.design.driver.get(net)
        members = ([driver] if driver else []) + self.design.loads.get(net, [])
        for inst, pin in members:
            point = self.pin_place(inst, pin)
            if point:
                points.append(point)
        if self.design.ports.get(net) == "input" and f"port:{net}" in self.places:
            points.append(self.places[f"port:{net}"])
        return points


def mapped_patch(path, find_result, cells):
    """The spare synthesis' netlist as patch cells on named nets, with the module's ports resolved."""
    netlist = Netlist(path, {})
    gate_types = {master: kind for kind, master in SPARE_MASTERS.items() if kind not in FLOP_DOMAINS}
    items = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if master not in gate_types:
            fail(f"the patch synthesis used {master} ({name}), which no spare provides")
        resolved = {pin: netlist.resolve(net) for pin, net in pins.items()}
        items.append({"name": name, "type": gate_types[master], "master": master, "pins": resolved})
    aliases = {output["name"]: netlist.resolve(output["name"]) for output in find_result["outputs"]}
    return items, aliases


def map_patch(args):
    find_result = json.loads(pathlib.Path(args.find).read_text())
    holds = find_result["holds"]
    wanted = set(SPARE_MASTERS.values())
    for path in (args.old, args.new):
        for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", pathlib.Path(path).read_text(), re.M):
            wanted.add(match.group(1))
    wanted -= {"module", "input", "output", "wire", "assign", "inout"}
    say(f"reading libraries for {len(wanted)} masters")
    cells, missing = read_cells(args.lib, wanted)
    physical = {m for m in missing if re.match(r"(FILLER|TAPCELL|DECAP)", m)}
    if set(missing) - physical:
        fail(f"no library view of {sorted(set(missing) - physical)[:5]}")
    sampler = Sampler(args.seed)
    old = Design(args.old, cells, holds, sampler, lambda master: master in physical)
    say(f"reading places from {args.def_file}")
    sizes, block_pins = read_lef(args.lef)
    layout = Layout(old, *read_places(args.def_file, sizes), sizes, block_pins)
    free = [name for name, spare in layout.spares.items() if spare["free"]]
    say(f"{len(layout.spares)} spares in {len(layout.islands)} islands, {len(free)} free")

    items, aliases = mapped_patch(args.mapped, find_result, cells)
    registers = find_result["registers"]
    for index, flop in enumerate(registers):
        kinds = [kind for kind, domain in FLOP_DOMAINS.items() if domain == flop["domain"]]
        if not kinds:
            fail(f"no spare flop type is clocked from {flop['domain']} for {flop['name']}")
        items.append({"name": f"reg_{index}", "type": kinds[0], "master": SPARE_MASTERS[kinds[0]],
                      "register": flop["name"], "pins": {"D": f"d_{index}"}})
    inputs = find_result["inputs"]

    # Drop an inverter on a patch input where the layout already has the opposite signal
    kept = []
    inverted = {}
    for item in items:
        if item["type"] == "inv":
            source = item["pins"]["A"]
            if source in inputs and inputs[source]["complement"]:
                inverted[item["pins"]["Y"]] = source
                say(f"{item['name']}: the layout has the opposite of {source}, so no inverter is needed")
                continue
        kept.append(item)
    items = kept

    # Patch nets
    def reference(net):
        net = aliases.get(net, net)
        if net in inverted:
            return ("tap", inverted[net], "complement")
        if net in inputs:
            return ("tap", net, "nets")
        match = re.fullmatch(r"reg_(\d+)_state", net)
        if match:
            return ("state", int(match.group(1)))
        return ("new", net)

    loads_of = {}
    owner = {}
    for rect_index, rect in enumerate(find_result["rectifications"]):
        owner[f"out_{rect_index}"] = rect_index
        for load in rect["loads"]:
            loads_of.setdefault(f"out_{rect_index}", []).append(tuple(load))

    tap_cache = {}

    # A constant comes from a tie cell wherever the layout has one
    def tap_choices(input_name, field):
        taps = inputs[input_name][field]
        ties = [tap for tap in taps if tie_driven(old, tap)]
        return ties or taps

    def nearest_tap(point, input_name, field):
        key = (point, input_name, field)
        if key not in tap_cache:
            best = None
            for tap in tap_choices(input_name, field):
                for other in layout.net_places(tap):
                    length = distance(point, other)
                    if best is None or length < best[0]:
                        best = (length, tap)
            if best is None:
                fail(f"patch input {input_name} has no placed cell on any of its nets")
            tap_cache[key] = best
        return tap_cache[key]

    # Put the patch on spares; where one driver cannot reach all the loads it takes over, a spare buffer takes
    # the far ones, and the spares are chosen again
    for round_index in range(args.splits + 1):
        score, assignment, misses = assign_spares(args, items, loads_of, reference, aliases, layout, cells, free,
                                                  nearest_tap)
        if not misses:
            break
        split = split_loads(args, items, loads_of, owner, reference, aliases, layout, assignment, round_index)
        if not split:
            break
    if misses:
        for length, text in sorted(misses, reverse=True):
            say(f"out of reach: {text}, {length:.1f} um")
        worst = max(misses)
        fail(f"no free spares within {args.reach:g} um for the whole patch; at best {len(misses)} connections are "
             f"out of reach, the worst {worst[1]} at {worst[0]:.1f} um", NO_SPARES)
    limits = f"{args.reach:g} um" + (f" ({args.link_reach:g} um between spares)" if args.link_reach else "")
    say(f"{len(items)} spares chosen, {score[1]:.1f} um of connections, every one within {limits}")
    write_results(args, find_result, items, assignment, reference, inputs, loads_of, owner, layout, cells,
                  nearest_tap, sampler, old)


def split_loads(args, items, loads_of, owner, reference, aliases, layout, assignment, round_index):
    """Give the loads beyond reach of each new net's driver to a new spare buffer on that net."""
    drivers = {}
    for item in items:
        for pin, net in item["pins"].items():
            if pin in ("Y", "QN"):
                drivers[aliases.get(net, net)] = item
    split = False
    for output in list(loads_of):
        ref = reference(output)
        net = aliases.get(output, output)
        if ref[0] != "new" or net not in drivers:
            continue
        point = layout.spares[assignment[drivers[net]["name"]]]["place"]
        far = [load for load in loads_of[output] if distance(point, layout.pin_place(*load)) > args.reach]
        if not far or len(far) == len(loads_of[output]):
            continue
        name = f"split_{round_index}_{len(items)}"
        items.append({"name": f"buf_{name}", "type": "buf", "master": SPARE_MASTERS["buf"],
                      "pins": {"A": net, "Y": name}, "anchor": point})
        loads_of[output] = [load for load in loads_of[output] if load not in far]
        loads_of[name] = far
        owner[name] = owner[output]
        say(f"{len(far)} loads of {output} lie beyond {args.reach:g} um of its driver; a spare buffer takes them")
        split = True
    return split


def assign_spares(args, items, loads_of, reference, aliases, layout, cells, free, nearest_tap):
    """The free spares for the patch cells that keep every connection within reach, with the least wire; or,
    failing that, the assignment with the fewest connections out of reach."""

    # Nearest spares of each cell
    def fixed_cost(item, point):
        total, count = 0.0, 0
        if "anchor" in item:
            total, count = distance(point, item["anchor"]), 1
        cell = cells[item["master"]]
        for pin, net in item["pins"].items():
            ref = reference(net)
            if ref[0] == "tap":
                total += nearest_tap(point, ref[1], ref[2])[0]
                count += 1
            elif ref[0] == "new" and cell.directions.get(pin) == "output":
                for output, loads in loads_of.items():
                    if aliases.get(output, output) == net:
                        for load in loads:
                            total += distance(point, layout.pin_place(*load))
                            count += 1
        return total, count

    moved_points = [layout.pin_place(*load) for loads in loads_of.values() for load in loads]
    moved_centre = (sum(p[0] for p in moved_points) / len(moved_points),
                    sum(p[1] for p in moved_points) / len(moved_points)) if moved_points else (0.0, 0.0)
    choices = {}
    for item in items:
        pool = [name for name in free if layout.spares[name]["type"] == item["type"]]
        if not pool:
            fail(f"patch cell {item['name']} needs a {item['type']} spare, and none is free", NO_SPARES)
        costs = {}
        for name in pool:
            point = layout.spares[name]["place"]
            total, count = fixed_cost(item, point)
            costs[name] = total if count else distance(point, moved_centre)
        pool.sort(key=lambda name: costs[name])
        same_type = sum(1 for other in items if other["type"] == item["type"])
        if len(pool) < same_type:
            fail(f"the patch needs {same_type} {item['type']} spares, and the base has {len(pool)} free", NO_SPARES)
        choices[item["name"]] = pool[:max(args.choices, same_type + 2)]

    # Assignment score
    link_reach = args.link_reach if args.link_reach is not None else args.reach

    def judge(assignment):
        total, misses = 0.0, []
        for item in items:
            point = layout.spares[assignment[item["name"]]]["place"]
            cell = cells[item["master"]]
            for pin, net in item["pins"].items():
                ref = reference(net)
                if ref[0] == "tap":
                    length, _ = nearest_tap(point, ref[1], ref[2])
                    total += length
                    if length > args.reach:
                        misses.append((length, f"{item['name']}/{pin} to {ref[1]}"))
                elif ref[0] == "state":
                    flop = assignment[f"reg_{ref[1]}"]
                    length = distance(point, layout.spares[flop]["place"])
                    total += length
                    if length > link_reach:
                        misses.append((length, f"{item['name']}/{pin} to new register {ref[1]}"))
                elif cell.directions.get(pin) == "output":
                    targets = []
                    for other in items:
                        for other_net in other["pins"].values():
                            if other is not item and aliases.get(other_net, other_net) == net:
                                targets.append((layout.spares[assignment[other["name"]]]["place"], other["name"],
                                                link_reach))
                    for output, loads in loads_of.items():
                        if aliases.get(output, output) == net:
                            targets.extend((layout.pin_place(*load), "/".join(load), args.reach) for load in loads)
                    for target, label, limit in targets:
                        length = distance(point, target)
                        total += length
                        if length > limit:
                            misses.append((length, f"{item['name']}/{pin} to {label}"))

        # Loads that move onto a new register's output. Those that move onto a signal of the layout join no
        # spare, so their length is only reported.
        for output, loads in loads_of.items():
            ref = reference(output)
            if ref[0] != "state":
                continue
            for load in loads:
                length = distance(layout.pin_place(*load), layout.spares[assignment[f"reg_{ref[1]}"]]["place"])
                total += length
                if length > args.reach:
                    misses.append((length, f"{'/'.join(load)} to new register {ref[1]}"))
        return (len(misses), total), misses

    names = [item["name"] for item in items]
    count = 1
    for name in names:
        count *= len(choices[name])
    best = None
    if count <= args.search_limit:
        def walk(index, assignment, used):
            nonlocal best
            if index == len(names):
                score, misses = judge(assignment)
                if best is None or score < best[0]:
                    best = (score, dict(assignment), misses)
                return
            for spare in choices[names[index]]:
                if spare in used:
                    continue
                assignment[names[index]] = spare
                used.add(spare)
                walk(index + 1, assignment, used)
                used.discard(spare)
                del assignment[names[index]]
        walk(0, {}, set())
    else:
        # Too many combinations: take each cell's nearest free spare, then move one cell at a time while that helps
        assignment, used = {}, set()
        for name in names:
            pool = [spare for spare in choices[name] if spare not in used]
            if not pool:
                fail(f"patch cell {name} has no free {dict((i['name'], i['type']) for i in items)[name]} spare left",
                     NO_SPARES)
            assignment[name] = pool[0]
            used.add(pool[0])
        score, misses = judge(assignment)
        improved = True
        while improved:
            improved = False
            for name in names:
                for spare in choices[name]:
                    if spare in used:
                        continue
                    trial = dict(assignment)
                    trial[name] = spare
                    trial_score, trial_misses = judge(trial)
                    if trial_score < score:
                        used.discard(assignment[name])
                        used.add(spare)
                        assignment, score, misses = trial, trial_score, trial_misses
                        improved = True
        best = (score, assignment, misses)
    if best is None:
        fail("the patch needs more spares of one type than are free near its cells: "
             + ", ".join(f"{item['name']} ({item['type']})" for item in items), NO_SPARES)
    return best


def write_results(args, find_result, items, assignment, reference, inputs, loads_of, owner, layout, cells,
                  nearest_tap, sampler, old):
    prefix = args.prefix
    new_nets = {}

    def net_name(ref, point):
        if ref[0] == "tap":
            return nearest_tap(point, ref[1], ref[2])[1]
        if ref[0] == "state":
            spare = assignment[f"reg_{ref[1]}"]
            master, pins = old.insts[spare]
            cell = cells[master]
            for pin in cell.outputs():
                if cell.trees.get(pin) == ("pin", cell.state[0]):
                    if pins.get(pin) is None:
                        fail(f"spare flop {spare} has no net on {pin}")
                    return pins[pin]
            fail(f"spare flop {spare} has no output of its state")
        if ref[1] not in new_nets:
            new_nets[ref[1]] = f"{prefix}_net_{len(new_nets)}"
        return new_nets[ref[1]]

    # Spare pins and moved loads
    connections = []
    for item in items:
        spare = assignment[item["name"]]
        point = layout.spares[spare]["place"]
        for pin, net in sorted(item["pins"].items()):
            connections.append((spare, pin, net_name(reference(net), point), item["name"]))
    moves = []
    for output, loads in loads_of.items():
        rect_index = owner[output]
        rect = find_result["rectifications"][rect_index]
        ref = reference(output)
        for inst, pin in loads:
            point = layout.pin_place(inst, pin)
            if ref[0] == "tap":
                # A load that leaves a tie cell takes the tie beside it, as a revision bit does, and any other
                # load the nearest copy of its new signal
                source_driver = old.driver.get(rect["signal"])
                anchor = point
                if tie_driven(old, rect["signal"]) and source_driver and layout.place(source_driver[0]):
                    anchor = layout.place(source_driver[0])
                name = net_name(ref, anchor)
                length = min(distance(point, other) for other in layout.net_places(name))
                say(f"change {rect_index + 1}: {inst}/{pin} moves to {name}, {length:.1f} um from its nearest cell")
            else:
                name = net_name(ref, point)
            moves.append((inst, pin, name, rect_index))
    moves.sort(key=lambda move: move[3])

    verify(args, find_result, old, sampler, connections, moves, assignment, items)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Mapping table
    lines = ["patch_cell\ttype\tspare\tx_um\ty_um\tpin\tnet"]
    for spare, pin, net, item in connections:
        place = layout.spares[spare]["place"]
        kind = layout.spares[spare]["type"]
        lines.append(f"{item}\t{kind}\t{spare}\t{place[0]:.2f}\t{place[1]:.2f}\t{pin}\t{net}")
    for inst, pin, net, rect_index in moves:
        place = layout.pin_place(inst, pin)
        lines.append(f"change_{rect_index + 1}\tload\t{inst}\t{place[0]:.2f}\t{place[1]:.2f}\t{pin}\t{net}")
    (out / "mapping.tsv").write_text("\n".join(lines) + "\n")

    # Spares of each island
    used = set(assignment.values())
    lines = ["island\ttype\ttotal\tused_before\tused_now\tfree_after"]
    for island in sorted(layout.islands):
        by_type = {}
        for name in layout.islands[island]:
            by_type.setdefault(layout.spares[name]["type"], []).append(name)
        for kind in SPARE_MASTERS:
            names = by_type.get(kind, [])
            if not names:
                continue
            before = sum(1 for n in names if not layout.spares[n]["free"])
            now = sum(1 for n in names if n in used)
            lines.append(f"{island}\t{kind}\t{len(names)}\t{before}\t{now}\t{len(names) - before - now}")
    (out / "spares.tsv").write_text("\n".join(lines) + "\n")
    say(f"spares used: {', '.join(sorted(used))}")

    # Patch script
    lines = [f"# Metal-only patch: {len(used)} spares, {len(find_result['rectifications'])} changes", ""]
    lines.append("# New nets")
    for name in new_nets.values():
        lines.append(f"metal_net {{{name}}}")
    lines.append("")
    for item in items:
        spare = assignment[item["name"]]
        lines.append(f"# {item['name']} on {spare}")
        for connection in connections:
            if connection[0] == spare:
                lines.append(f"metal_connect {{{spare}}} {connection[1]} {{{connection[2]}}}")
        lines.append("")
    for rect_index, rect in enumerate(find_result["rectifications"]):
        lines.append(f"# Change {rect_index + 1}: loads of {rect['signal']}")
        for inst, pin, net, index in moves:
            if index == rect_index:
                lines.append(f"metal_connect {{{inst}}} {pin} {{{net}}}")
        lines.append("")
    (out / "patch.tcl").write_text("\n".join(lines))
    say(f"patch in {out / 'patch.tcl'}: {len(connections)} spare pins, {len(moves)} loads moved, "
        f"{len(new_nets)} new nets")


def verify(args, find_result, old, sampler, connections, moves, assignment, items):
    """Simulate the layout with the patch wired in against the new netlist, on fresh states and on those of
    the rare differences that the search focused on."""
    for spare, pin, net, _ in connections:
        old.connect(spare, pin, net)
    for inst, pin, net, _ in moves:
        old.connect(inst, pin, net)
    for item in items:
        if "register" in item:
            old.register_names[assignment[item["name"]]] = item["register"]
    old.order()
    cells = old.cells
    new = Design(args.new, cells, find_result["holds"], sampler,
                 lambda master: master not in cells and re.match(r"(FILLER|TAPCELL|DECAP)", master))
    old_roots = old.roots(args.ignore)
    new_roots = new.roots(args.ignore)
    missing = sorted(set(new_roots) - set(old_roots))
    if missing:
        fail(f"the patched layout lacks {missing[:3]}")
    samplers = [sampler, Sampler.from_state(find_result["sampler"])]
    # Proof and simulation
    say("checking the patched layout formally")
    leaf_names = {}
    root_names = {key: f"o{index}" for index, key in enumerate(sorted(new_roots))}
    old_side, new_side = Blif(leaf_names), Blif(leaf_names)
    old_side.nets(old, sorted(set(old.driver) | set(old.loads)))
    old_side.roots(old, old_roots, root_names)
    new_side.nets(new, sorted(set(new.driver) | set(new.loads)))
    new_side.roots(new, new_roots, root_names)
    if formal_check(old_side, new_side, pathlib.Path(args.out) / "formal", root_names) is not None:
        fail(f"the patched layout differs from the new netlist formally; see {pathlib.Path(args.out) / 'formal'}")
    say(f"the patched layout equals the new netlist at all {len(new_roots)} roots, formally")
    for current in samplers:
        old.sampler = new.sampler = current
        old.simulate()
        new.simulate()
        wrong = [key for key in sorted(new_roots)
                 if old.root_value(old_roots[key]) != new.root_value(new_roots[key])]
        if wrong:
            fail(f"the patched layout differs from the new netlist at {len(wrong)} roots, as {wrong[:3]}")
        kind = "focused " if current.columns is not None else ""
        say(f"patched layout equals the new netlist at all {len(new_roots)} roots over {VECTOR_BITS} {kind}states")


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO: find the smallest logic patch of a routed "
                                                 "netlist, and map it onto its spare cells.")
    commands = parser.add_subparsers(dest="command", required=True)
    finder = commands.add_parser("find", help="find the rerouted signals and the patch logic")
    finder.add_argument("--old", required=True, help="netlist of the routed layout")
    finder.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    finder.add_argument("--lib", nargs="+", required=True)
    finder.add_argument("--hold", nargs="*", default=[], help="input ports held, as NAME=0 or NAME=1")
    finder.add_argument("--ignore", nargs="*", default=[], help="output ports left out of the comparison")
    finder.add_argument("--max-changes", type=int, default=8)
    finder.add_argument("--taps", type=int, default=40, help="layout nets kept as choices for each patch input")
    finder.add_argument("--allow-removed", action="store_true")
    finder.add_argument("--least-states", type=int, default=512,
                        help="differing states below which more states are taken around them")
    finder.add_argument("--seed", type=int, default=1)
    finder.add_argument("--out", required=True)
    mapper = commands.add_parser("map", help="put the synthesized patch on free spares and write patch.tcl")
    mapper.add_argument("--find", required=True, help="find.json of the find step")
    mapper.add_argument("--mapped", required=True, help="the patch logic synthesized onto the spare masters")
    mapper.add_argument("--old", required=True, help="netlist of the routed layout")
    mapper.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    mapper.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    mapper.add_argument("--lef", nargs="+", required=True, help="LEF of the standard cells and the blocks")
    mapper.add_argument("--lib", nargs="+", required=True)
    mapper.add_argument("--ignore", nargs="*", default=[], help="output ports left out of the comparison")
    mapper.add_argument("--reach", type=float, default=30.0,
                        help="longest connection of a spare to a layout cell, um (Manhattan)")
    mapper.add_argument("--link-reach", type=float, help="longest connection between two spares, um (the reach)")
    mapper.add_argument("--choices", type=int, default=6, help="nearest free spares tried for each patch cell")
    mapper.add_argument("--search-limit", type=int, default=200000)
    mapper.add_argument("--splits", type=int, default=2, help="rounds of spare buffers for far loads")
    mapper.add_argument("--prefix", required=True, help="name prefix of the new nets")
    mapper.add_argument("--seed", type=int, default=1)
    mapper.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "find":
        find(args)
    else:
        map_patch(args)


if __name__ == "__main__":
    main()
