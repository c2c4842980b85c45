#!/usr/bin/env python3
"""Ring target answer reset check."""

import argparse
import collections
import gzip
import os
import re
import sys

# Ring target, ring node and core reset synchroniser of each level
LEVELS = {
    "sketch_row": ("u_registers.u_ring_target", "u_registers.u_ring_node", "u_core_reset"),
    "occupancy_sampler": ("u_ring_target", "u_ring_node", "u_core_reset"),
}

# Standard cells are known by name, so no Liberty is needed. Every other master is a macro or a partition.
STANDARD = re.compile(r".*_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

Instance = collections.namedtuple("Instance", "name master pins")


class ParseError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|[\w$]+|\S", text)


def bits(widths, words):
    """The bit nets of a connection, most significant first."""
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", word)
        if match:
            size = int(match.group(1) or 32)
            result += ["const"] * size
            index += 1
            continue
        if re.match(r"^\d+$", word):
            result.append("const")
            index += 1
            continue
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", word):
            raise ParseError(f"unexpected '{word}' in a connection")
        net = word.lstrip("\\")
        if index + 1 < len(words) and words[index + 1] == "[":
            try:
                if words[index + 3] == ":":
                    msb, lsb = int(words[index + 2]), int(words[index + 4])
                    step = -1 if msb >= lsb else 1
                    result += [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
                    index += 6
                else:
                    result.append(f"{net}[{int(words[index + 2])}]")
                    index += 4
            except (IndexError, ValueError):
                raise ParseError(f"bad bit select of {net}")
            continue
        width = widths.get(net)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            result += [f"{net}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            result.append(net)
        index += 1
    return result


def read_netlist(path, top):
    """The flat module: input ports, instances with the bit nets of each pin, and assignments."""
    words = tokens(open_text(path).read())
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        name = words[position + 1].lstrip("\\")
        module = {"inputs": [], "widths": {}, "instances": [], "assigns": [], "masters": set()}
        modules[name] = module
        try:
            position = words.index(";", position) + 1
            while words[position] != "endmodule":
                end = words.index(";", position)
                statement = words[position:end]
                position = end + 1
                keyword = statement[0]
                if keyword in ("input", "output", "inout", "wire"):
                    rest = statement[1:]
                    width = None
                    if rest and rest[0] == "[":
                        close = rest.index("]")
                        width = (int(rest[1]), int(rest[3]))
                        rest = rest[close + 1:]
                    for word in rest:
                        if word == ",":
                            continue
                        net = word.lstrip("\\")
                        module["widths"][net] = width
                        if keyword == "input":
                            module["inputs"].append(net)
                elif keyword == "assign":
                    equal = statement.index("=")
                    module["assigns"].append((statement[1:equal], statement[equal + 1:]))
                else:
                    master = keyword.lstrip("\\")
                    index = 1
                    if statement[index] == "#":
                        depth = 0
                        for index in range(2, len(statement)):
                            depth += {"(": 1, ")": -1}.get(statement[index], 0)
                            if depth == 0:
                                break
                        index += 1
                    instance = statement[index].lstrip("\\")
                    if statement[index + 1] != "(" or statement[-1] != ")":
                        raise ParseError(f"instance {instance} of {master} is not a list of named pins")
                    pins = {}
                    cursor = index + 2
                    while cursor < len(statement) - 1:
                        if statement[cursor] != "." or statement[cursor + 2] != "(":
                            raise ParseError(f"instance {instance} of {master} is not a list of named pins")
                        pin = statement[cursor + 1]
                        depth = 0
                        start = cursor + 2
                        for cursor in range(start, len(statement)):
                            depth += {"(": 1, ")": -1}.get(statement[cursor], 0)
                            if depth == 0:
                                break
                        pins[pin] = statement[start + 1:cursor]
                        cursor += 1
                        if statement[cursor] == ",":
                            cursor += 1
                        elif cursor != len(statement) - 1:
                            raise ParseError(f"instance {instance} of {master} is not a list of named pins")
                    module["instances"].append(Instance(instance, master, pins))
                    module["masters"].add(master)
            position += 1
        except (ValueError, IndexError):
            raise ParseError(f"module {name} ends before its endmodule")
    if not modules:
        raise ParseError("no module")
    if top is None:
        used = set().union(*(module["masters"] for module in modules.values()))
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ParseError(f"{len(tops)} top modules, name one with --top")
        top = tops[0]
    if top not in modules:
        raise ParseError(f"no module {top}")
    return top, modules[top]


def display(name):
    """An instance name without the suffix that synthesis adds to a flop."""
    return re.sub(r"\$.*$", "", name)


class Netlist:
    def __init__(self, module):
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        widths = module["widths"]
        boxes = collections.defaultdict(list)
        for port in module["inputs"]:
            for net in bits(widths, [port]):
                self.drivers[net] = ("port", port, None)
        for instance in module["instances"]:
            standard = STANDARD.match(instance.master)
            nets = {}
            for pin, words in instance.pins.items():
                pin_nets = bits(widths, words)
                if standard and len(pin_nets) > 1:
                    raise ParseError(f"pin {pin} of {instance.name} ({instance.master}) takes {len(pin_nets)} bits")
                nets[pin] = pin_nets
                for net in pin_nets:
                    if net == "const":
                        continue
                    if not standard:
                        boxes[net].append((instance.name, pin))
                    elif pin in OUTPUT_PINS:
                        self.drive(net, ("cell", instance.name, pin))
                    else:
                        self.loads[net].append((instance.name, pin))
            self.instances[instance.name] = Instance(instance.name, instance.master, nets)
        for left, right in module["assigns"]:
            targets, sources = bits(widths, left), bits(widths, right)
            if len(targets) != len(sources):
                raise ParseError(f"assignment of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                if source != "const":
                    self.drive(target, ("assign", source, None))
                    self.loads[source].append((None, target))

        # A macro or partition pin drives the nets that have no other driver, and loads the rest
        for net, pins in boxes.items():
            if net in self.drivers:
                self.loads[net] += pins
            else:
                self.drivers[net] = ("box", pins[0][0], pins[0][1])

    def drive(self, net, driver):
        if net in self.drivers:
            raise ParseError(f"net {net} has two drivers")
        self.drivers[net] = driver

    def is_flop(self, name):
        instance = self.instances[name]
        return bool(STANDARD.match(instance.master) and SEQUENTIAL.match(instance.master))

    def outputs(self, name):
        instance = self.instances[name]
        return [net for pin, nets in instance.pins.items() if pin in OUTPUT_PINS for net in nets if net != "const"]

    def inputs(self, name):
        instance = self.instances[name]
        return [net for pin, nets in instance.pins.items() if pin not in OUTPUT_PINS for net in nets if net != "const"]

    def cone(self, start):
        """The combinational fan-in of a net: its nets and gates, and the flops, ports and macros where it starts."""
        nets, gates, flops, ports, boxes = set(), set(), set(), set(), set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in nets or net == "const":
                continue
            nets.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            kind, name, _ = driver
            if kind == "port":
                ports.add(name)
            elif kind == "assign":
                stack.append(name)
            elif kind == "box":
                boxes.add(name)
            elif self.is_flop(name):
                flops.add(name)
            else:
                gates.add(name)
                stack += self.inputs(name)
        return nets, gates, flops, ports, boxes

    def nearest(self, start, targets):
        """The first of the target nets met going back from a net, gate by gate."""
        seen = {start}
        layer = [start]
        while layer:
            following = []
            for net in layer:
                if net in targets:
                    return net
                driver = self.drivers.get(net)
                if driver is None or driver[0] in ("port", "box"):
                    continue
                sources = [driver[1]] if driver[0] == "assign" else \
                    [] if self.is_flop(driver[1]) else self.inputs(driver[1])
                for source in sources:
                    if source not in seen:
                        seen.add(source)
                        following.append(source)
            layer = following
        return None

    def data_net(self, name):
        instance = self.instances[name]
        nets = instance.pins.get("D")
        if not nets or nets[0] == "const":
            raise ParseError(f"flop {name} ({instance.master}) has no data pin")
        return nets[0]

    def clock_root(self, name):
        """The input port that clocks a flop, through buffers, inverters and clock gates."""
        net = self.instances[name].pins.get("CLK", ["const"])[0]
        for _ in range(100):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            kind, source, _ = driver
            if kind == "port":
                return source
            if kind == "assign":
                net = source
                continue
            if kind == "box":
                return None
            instance = self.instances[source]
            if instance.master.startswith("ICG"):
                net = instance.pins["CLK"][0]
            elif not self.is_flop(source) and len(self.inputs(source)) == 1:
                net = self.inputs(source)[0]
            else:
                return None
        return None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", display(name))]


def under(name, prefix):
    return display(name).startswith(prefix + ".")


def reset_nets(netlist, sync):
    """Nets that carry the synchronised reset: every net in the fan-out of the synchroniser's last stage whose fan-in
    holds no flop but the synchroniser's own, so buffered, inverted and bypassed copies count."""
    stages = [name for name in netlist.instances if under(name, sync) and netlist.is_flop(name)]
    if not stages:
        raise ParseError(f"no flops of the reset synchroniser {sync}")
    feeds = set()
    for name in stages:
        feeds |= netlist.cone(netlist.data_net(name))[2]
    last = [name for name in stages if name not in feeds]
    if not last:
        raise ParseError(f"the reset synchroniser {sync} has no last stage")

    known = {}

    def pure(net):
        if net not in known:
            _, _, flops, _, boxes = netlist.cone(net)
            known[net] = not boxes and all(name in stages for name in flops)
        return known[net]

    found = set()
    queue = [net for name in last for net in netlist.outputs(name)]
    while queue:
        net = queue.pop()
        if net in found:
            continue
        found.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name is None:
                queue.append(pin)
                continue
            if netlist.is_flop(name) or not STANDARD.match(netlist.instances[name].master):
                continue
            queue += [output for output in netlist.outputs(name) if pure(output)]
    return last, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="a level's flat gate-level netlist")
    parser.add_argument("--top", help="the module to check, if the file holds more than one")
    parser.add_argument("--target", help="the ring target's instance path")
    parser.add_argument("--node", help="the ring node's instance path")
    parser.add_argument("--reset-sync", help="the instance path of the core reset synchroniser")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the rule fails, for a bad netlist; a netlist that cannot be read still fails")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        sys.exit(f"check_answer_reset: FAIL, no netlist {args.netlist}")
    print(f"answer reset: reading {args.netlist}")
    try:
        top, module = read_netlist(args.netlist, args.top)
        netlist = Netlist(module)
    except ParseError as error:
        sys.exit(f"check_answer_reset: FAIL, cannot read {args.netlist}: {error}")
    except (OSError, UnicodeDecodeError, EOFError) as error:
        sys.exit(f"check_answer_reset: FAIL, cannot read {args.netlist}: {error}")
    defaults = LEVELS.get(top, (None, None, None))
    target = args.target or defaults[0]
    node = args.node or defaults[1]
    sync = args.reset_sync or defaults[2]
    if not (target and node and sync):
        sys.exit(f"check_answer_reset: FAIL, no ring target, node and reset synchroniser known for {top}; "
                 "give --target, --node and --reset-sync")
    print(f"answer reset: {top}, {len(netlist.instances)} cells, {len(netlist.drivers)} driven nets")

    try:
        # Synchronised core reset, and the ring target flops that it reaches
        last, resets = reset_nets(netlist, sync)
        print(f"answer reset: core reset from {', '.join(display(name) for name in last)}, "
              f"{len(resets)} nets carry it or a copy")
        target_flops = [name for name in netlist.instances if under(name, target) and netlist.is_flop(name)]
        if not target_flops:
            sys.exit(f"check_answer_reset: FAIL, no flops of the ring target {target}")
        reset_fed = [name for name in target_flops if netlist.cone(netlist.data_net(name))[0] & resets]
        print(f"answer reset: {target} has {len(target_flops)} flops, the core reset reaches the data input of "
              f"{len(reset_fed)}")
        if not reset_fed:
            sys.exit(f"check_answer_reset: FAIL, the core reset of {sync} does not reach the ring target {target}")

        # Ring node flops that take data from flops of another clock
        node_flops = [name for name in netlist.instances if under(name, node) and netlist.is_flop(name)]
        if not node_flops:
            sys.exit(f"check_answer_reset: FAIL, no flops of the ring node {node}")
        answer = {}
        capture = []
        skipped = []
        roots = collections.Counter()
        for name in sorted(node_flops):
            root = netlist.clock_root(name)
            if root is None:
                sys.exit(f"check_answer_reset: FAIL, the clock of {display(name)} does not trace to an input port")
            roots[root] += 1
            _, gates, flops, _, _ = netlist.cone(netlist.data_net(name))
            crossing = []
            for flop in flops:
                flop_root = netlist.clock_root(flop)
                if flop_root is None:
                    sys.exit(f"check_answer_reset: FAIL, the clock of {display(flop)} does not trace to an input port")
                if flop_root != root:
                    crossing.append(flop)
            if not crossing:
                continue

            # A synchroniser's first stage takes one flop through buffers alone, and carries no answer
            if len(flops) == 1 and all(len(netlist.inputs(gate)) == 1 for gate in gates):
                skipped.append(f"{display(name)} synchronises {display(crossing[0])}")
                continue
            capture.append(name)
            for flop in crossing:
                answer.setdefault(flop, []).append(name)
        clocks = ", ".join(f"{count} on {root}" for root, count in sorted(roots.items()))
        print(f"answer reset: {node} has {len(node_flops)} flops ({clocks}), {len(capture)} capture an answer from "
              f"another clock")
        for text in skipped:
            print(f"answer reset: skipped {text}")
        if not answer:
            sys.exit(f"check_answer_reset: FAIL, no answer flops found in the fan-in of {node}")

        # The rule: at most one answer flop takes the core reset into its data input
        on_reset = []
        for flop in sorted(answer, key=natural):
            hit = netlist.nearest(netlist.data_net(flop), resets)
            where = "" if under(flop, target) else f", outside {target}"
            if hit:
                on_reset.append(flop)
                print(f"answer reset: {display(flop)} takes the core reset into D (net {hit}){where}")
            else:
                print(f"answer reset: {display(flop)} is free of the core reset{where}")
    except ParseError as error:
        sys.exit(f"check_answer_reset: FAIL, cannot read {args.netlist}: {error}")

    verb = "takes" if len(on_reset) == 1 else "take"
    summary = f"{len(on_reset)} of {len(answer)} answer flops {verb} the core reset into D"
    if args.expect_fail:
        if len(on_reset) > 1:
            print(f"check_answer_reset: the bad netlist failed as expected, {summary}")
            return
        sys.exit(f"check_answer_reset: FAIL, a netlist that breaks the rule passed, {summary}")
    if len(on_reset) > 1:
        sys.exit(f"check_answer_reset: FAIL, {summary}, and at most one may")
    print(f"check_answer_reset: PASS, {summary}")


if __name__ == "__main__":
    main()
