#!/usr/bin/env python3
"""Scan shift simulation of a final netlist."""

import argparse
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_scan_chains import read_def  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLAVOURS = ("R", "L", "SL")
KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")

# Cell pins that drive a net, the cells that pass a chain's bit from A to Y, and lockup latches, which pass it
# from D to Q within the shift cycle
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^(DLL|DHL)x")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

# The sequential models switch in zero time, and a flop behind a deeper clock branch would then take its
# neighbour's new value. Delay the flop and latch outputs by 20 ps in the run-time copy to avoid that race.
OUTPUT_DELAY = "#(0.02)"


def block_outputs(lef_path):
    """Output pin names of each macro in a LEF."""
    outputs, master, pin = {}, None, None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
            outputs[master] = set()
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and master and pin:
            outputs[master].add(pin)
    return outputs


class Layout:
    """Masters and connectivity of one level's DEF."""

    def __init__(self, def_path, block_pins):
        self.path = def_path
        self.masters, _, members = read_def(def_path)
        self.members = {net: [(instance, pin.replace("\\", "")) for instance, pin in pins] for net, pins in members.items()}
        self.net_of = {pin: net for net, pins in self.members.items() for pin in pins}
        self.block_pins = block_pins

    def driver(self, net):
        for instance, pin in self.members.get(net, []):
            if instance == "PIN":
                continue
            master = self.masters.get(instance, "")
            if pin in OUTPUTS and master not in self.block_pins or pin in self.block_pins.get(master, ()):
                return instance, pin
        for instance, pin in self.members.get(net, []):
            if instance == "PIN":
                return instance, pin
        return None

    def port_net(self, port):
        for net, pins in self.members.items():
            if ("PIN", port) in pins:
                return net
        return None

    def scan_ports(self, prefix):
        ports = {pin for pins in self.members.values() for instance, pin in pins
                 if instance == "PIN" and pin.startswith(prefix + "[")}
        return sorted(ports, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))


def trace_chain(layout, scan_out, partitions):
    """Walk back from a scan output port to a scan input port. Returns the input port, the flops in shift
    order, the inversions along the way and any hop through a partition; raises on a break."""
    flops, hops, inversions = [], [], 0
    net = layout.port_net(scan_out)
    if net is None:
        raise ValueError(f"{scan_out} has no net")
    for _ in range(10 ** 6):
        found = layout.driver(net)
        if found is None:
            raise ValueError(f"net {net} on the way to {scan_out} has no driver")
        instance, pin = found
        if instance == "PIN":
            if not pin.startswith("scan_in["):
                raise ValueError(f"{scan_out} starts at the port {pin}")
            return pin, list(reversed(flops)), inversions, list(reversed(hops))
        master = layout.masters[instance]
        if PASSING.match(master) or INVERTING.match(master):
            inversions += bool(INVERTING.match(master))
            net = layout.net_of.get((instance, "A"))
        elif LOCKUP.match(master) and pin == "Q":
            net = layout.net_of.get((instance, "D"))
        elif SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            inversions += 1
            net = layout.net_of.get((instance, "SI"))
        elif master in partitions and pin.startswith("scan_out["):
            inner = partitions[master][pin]
            hops.append({"instance": instance, "out": pin, "in": inner["in"], "flops": inner["flops"],
                         "inversions": inner["inversions"]})
            flops.append(f"{instance}/{pin}")
            inversions += inner["inversions"]
            net = layout.net_of.get((instance, inner["in"]))
        else:
            raise ValueError(f"{scan_out} reaches {instance}/{pin} ({master}), which is not on a chain")
        if net is None:
            raise ValueError(f"{scan_out}: the input of {instance} is open")
    raise ValueError(f"{scan_out} loops")


def trace_level(layout, partitions):
    chains, failures = [], []
    for scan_out in layout.scan_ports("scan_out"):
        try:
            scan_in, flops, inversions, hops = trace_chain(layout, scan_out, partitions)
        except ValueError as error:
            failures.append(str(error))
            continue
        length = sum(hop["flops"] for hop in hops) + len(flops) - len(hops)
        chains.append({"out": scan_out, "in": scan_in, "flops": length, "inversions": inversions,
                       "order": flops, "hops": hops})
    return chains, failures


def index_of(port):
    return int(re.search(r"\[(\d+)\]", port).group(1))


def flavoured_cells(cell_dir, skip):
    """The kit's functional models in each threshold flavour, with the UDPs once and the project's own
    models left out."""
    text = []
    for flavour in FLAVOURS:
        for name in KIT_FILES:
            source = (pathlib.Path(cell_dir) / name).read_text()
            source = re.sub(r"^\s*//.*$", "", source, flags=re.M)
            if flavour != "R":
                source = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", source, flags=re.S)
                source = source.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            for module in skip:
                source = re.sub(rf"\bmodule {re.escape(module)}\b.*?\bendmodule\b", "", source, flags=re.S)
            if "SEQ" in name:
                source = re.sub(r"\bbuf \((Q|QN), ", rf"buf {OUTPUT_DELAY} (\1, ", source)
            text.append(f"// {name}, {flavour}\n{source}")
    return "\n".join(text)


def read_ports(netlist, top):
    """Ports of the netlist's top module as (direction, range, name)."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if start is None:
        sys.exit(f"scan_shift: module {top} is not in {netlist}")
    header = text[start.start():text.index(";", text.index(")", start.start())) + 1]
    body = text[start.end():]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+?)\s*;", body, re.M):
        ports.append((direction, width, name))
        if len(ports) == header.count(",") + 1:
            break
    return ports


def instantiated(netlists):
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", pathlib.Path(netlist).read_text(), re.M))
    return names


def tied_gates(netlist):
    """Clock gates whose test enable is tied low or left open, by instance name as the bench refers to it."""
    text = pathlib.Path(netlist).read_text()
    low = set(re.findall(r"^\s*TIELO\w*\s+\S+\s*\(\.L\(([^)]*)\)\);", text, re.M))
    driven = set(re.findall(r"\.(?:Y|QN|Q|GCLK|CON|SN|H|L)\(([^)]*)\)", text))
    driven.update(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\S+?)\s*;", text, re.M))
    gates = []
    for name, body in re.findall(r"^\s*ICG\w+\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        enable = re.search(r"\.SE\(([^)]*)\)", body)
        net = enable.group(1) if enable else ""
        if net in low or re.sub(r"\[\d+\]$", "", net) not in driven and net not in driven:
            gates.append(name)
    return gates


def write_bench(path, top, ports, chains, args, forced):
    high = set(args.high)
    lines = [f"// Scan shift bench for {top}", "`timescale 1ns/1ps", "module scan_shift_tb;", ""]

    # Declare every port under its own name
    lines.append("  // Ports")
    for direction, width, name in ports:
        if direction == "input":
            value = "1'b1" if name in high else "'0"
            lines.append(f"  logic {width + ' ' if width else ''}{name} = {value};")
        else:
            lines.append(f"  wire {width + ' ' if width else ''}{name};")
    lines += ["", f"  {top} dut (.*);", ""]

    # Force the test enable of the listed clock gates, to see whether the rest of each chain shifts
    if forced:
        lines.append("  initial begin")
        lines.append(f"    $display(\"scan_shift: DIAGNOSTIC run, the test enable of {len(forced)} clock gates is forced high\");")
        lines += [f"    force dut.{name}.SE = 1'b1;" for name in forced]
        lines += ["  end", ""]

    count = len(chains)
    lines += [
        "  // Chains as traced from the layout",
        f"  localparam int CHAINS = {count};",
        f"  localparam int SCAN_IN [CHAINS] = '{{{', '.join(str(index_of(chain['in'])) for chain in chains)}}};",
        f"  localparam int SCAN_OUT [CHAINS] = '{{{', '.join(str(index_of(chain['out'])) for chain in chains)}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['flops']) for chain in chains)}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(chain['inversions'] % 2) for chain in chains)}}};",
        f"  localparam int PATTERN = {args.pattern};",
        f"  localparam real PERIOD = {args.period};",
        f"  localparam int SEED = {args.seed};",
        "",
        "  // Run every clock at the shift period, in phase",
        "  always #(PERIOD / 2) begin",
    ]
    lines += [f"    {clock} = ~{clock};" for clock in args.clocks]
    lines += [
        "  end",
        "",
        "  bit pattern [CHAINS][];",
        "  int mismatches [CHAINS];",
        "  int early [CHAINS];",
        "",
        "  initial begin",
        "    int longest;",
        "    int failures;",
        "    longest = 0;",
        "    failures = 0;",
        "    void'($urandom(SEED));",
        "",
        "    // Draw each chain's pattern",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      pattern[chain] = new[LENGTH[chain] + PATTERN];",
        "      for (int bit_index = 0; bit_index < LENGTH[chain] + PATTERN; bit_index++) begin",
        "        pattern[chain][bit_index] = $urandom_range(0, 1);",
        "      end",
        "      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;",
        "      $display(\"scan_shift: chain %0d, scan_in[%0d] to scan_out[%0d], %0d flops, %s\", chain, SCAN_IN[chain],",
        "               SCAN_OUT[chain], LENGTH[chain], INVERTED[chain] ? \"inverting\" : \"not inverting\");",
        "    end",
        "",
        "    // Shift, driving while the clocks are low and reading after each falling edge",
        "    for (int shift = 1; shift <= longest + PATTERN; shift++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[SCAN_IN[chain]] = shift <= LENGTH[chain] + PATTERN ? pattern[chain][shift - 1] : 1'b0;",
        "      end",
        f"      @(posedge {args.clocks[0]});",
        f"      @(negedge {args.clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        logic seen;",
        "        logic expected;",
        "        seen = scan_out[SCAN_OUT[chain]];",
        "        if (shift < LENGTH[chain]) begin",
        "          if (!$isunknown(seen) && early[chain]++ < 3) begin",
        "            $error(\"scan_shift: chain %0d gave a known bit after %0d of %0d shifts\", chain, shift, LENGTH[chain]);",
        "          end",
        "        end else if (shift < LENGTH[chain] + PATTERN) begin",
        "          expected = pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain];",
        "          if (seen !== expected && mismatches[chain]++ < 5) begin",
        "            $error(\"scan_shift: chain %0d, shift %0d: scan_out[%0d] is %b, expected %b\", chain, shift,",
        "                   SCAN_OUT[chain], seen, expected);",
        "          end",
        "        end",
        "      end",
        "      if (shift % 1000 == 0) begin",
        "        $display(\"scan_shift: %0d of %0d shifts\", shift, longest + PATTERN);",
        "      end",
        "    end",
        "",
        "    // Report each chain",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"scan_shift: chain %0d, %0d bits compared, %0d mismatches, %0d known bits too early\", chain,",
        "               PATTERN, mismatches[chain], early[chain]);",
        "      failures += mismatches[chain] + early[chain];",
        "    end",
        f"    if (failures == 0) $display(\"SCAN SHIFT {'DIAGNOSTIC ' if forced else ''}PASS\");",
        "    else $display(\"SCAN SHIFT FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Trace the partition's chains first, then the level's through them
    partitions = {}
    if args.partition_def:
        print(f"scan_shift: tracing the partition's chains in {args.partition_def}")
        inner_layout = Layout(args.partition_def, {})
        inner, failures = trace_level(inner_layout, {})
        if failures:
            sys.exit(f"scan_shift: FAIL, the partition's chains are broken: {failures[:3]}")
        partitions[args.partition_master] = {chain["out"]: chain for chain in inner}
    block_pins = block_outputs(args.partition_lef) if args.partition_lef else {}
    print(f"scan_shift: tracing the chains in {args.def_file}")
    layout = Layout(args.def_file, block_pins)
    chains, failures = trace_level(layout, partitions)
    for chain in chains:
        print(f"scan_shift: traced {chain['in']} -> {chain['out']}, {chain['flops']} flops, "
              f"{chain['inversions']} inversions" + (f", through {len(chain['hops'])} partitions" if chain["hops"] else ""))
    for failure in failures:
        print(f"scan_shift: not traced: {failure}")
    if failures or not chains:
        sys.exit(f"scan_shift: FAIL, {len(failures)} scan outputs without a whole chain")
    if args.expect_chains and len(chains) != args.expect_chains:
        sys.exit(f"scan_shift: FAIL, {len(chains)} chains for the {args.expect_chains} expected")
    (out / "chains.json").write_text(json.dumps(chains, indent=1))

    # Write the cell models, leaving out the ones the project models itself
    models = sorted(ROOT.glob("models/*.sv"))
    own = {path.stem for path in models}
    (out / "cells.v").write_text(flavoured_cells(args.cell_dir, own))

    # Write the bench and the file list
    ports = read_ports(args.netlist[0], args.top)
    tied = tied_gates(args.netlist[0])
    level_text = pathlib.Path(args.netlist[0]).read_text()
    for netlist in args.netlist[1:]:
        module = re.search(r"^module (\w+)", pathlib.Path(netlist).read_text(), re.M).group(1)
        copies = re.findall(rf"^\s*{module}\s+(\S+)\s*\(", level_text, re.M)
        tied += [f"{copy}.{gate}" for copy in copies for gate in tied_gates(netlist)]
    if tied:
        print(f"scan_shift: {len(tied)} clock gates have their test enable tied low or open, as {tied[0].strip()}, "
              "so the registers behind them shift only while their functional enable is high")
    forced = tied if args.force_tied_gates else []
    write_bench(out / "scan_shift_tb.sv", args.top, ports, chains, args, forced)
    used = instantiated(args.netlist)
    files = [str(out / "cells.v")] + [str(path) for path in models if path.stem in used]
    files += [os.path.abspath(path) for path in args.netlist] + [str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan_shift: {len(chains)} chains, bench and file list in {out}")


def break_chain(args):
    """Copy a netlist with one flop of the longest chain bypassed: the next flop's scan input is moved to
    the bypassed flop's scan input net."""
    chains = json.loads(pathlib.Path(args.chains).read_text())
    chain = max(chains, key=lambda entry: entry["flops"])
    order = [name for name in chain["order"] if "/" not in name]
    bypassed, victim = order[len(order) // 2 - 1], order[len(order) // 2]
    text = pathlib.Path(args.netlist).read_text()

    def si_of(instance):
        escaped = ("\\" + instance + " ") if re.search(r"[^\w]", instance) else instance + " "
        start = text.index(f" {escaped}")
        end = text.index(");", start)
        match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
        return match

    source = si_of(bypassed).group(1)
    target = si_of(victim)
    text = text[:target.start(1)] + source + text[target.end(1):]
    pathlib.Path(args.out).write_text(text)

    # Point the bench's file list at the copy
    files = pathlib.Path(args.files).read_text().splitlines()
    original = os.path.abspath(args.netlist)
    if original not in files:
        sys.exit(f"scan_shift: {original} is not in {args.files}")
    files = [os.path.abspath(args.out) if line == original else line for line in files]
    pathlib.Path(args.files).write_text("\n".join(files) + "\n")
    print(f"scan_shift: {args.out} has {victim}/SI on {source}, which bypasses {bypassed} in the chain "
          f"to {chain['out']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the bench, the cell models and the file list")
    setup.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    setup.add_argument("--netlist", action="append", required=True, help="the level's netlist first, then its partitions'")
    setup.add_argument("--top", required=True)
    setup.add_argument("--partition-def", help="a partition's final DEF, for a level that holds partitions")
    setup.add_argument("--partition-lef", help="the partition's abstract, for its pin directions")
    setup.add_argument("--partition-master", default="sketch_row")
    setup.add_argument("--cell-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell"))
    setup.add_argument("--clocks", nargs="+", default=["core_clk", "ring_clk"])
    setup.add_argument("--high", nargs="+", default=["core_rst_n", "ring_rst_n", "scan_en", "test_mode"],
                       help="inputs held at 1 during the shift")
    setup.add_argument("--pattern", type=int, default=256, help="bits compared at each chain's output")
    setup.add_argument("--period", type=float, default=5.0, help="shift period in ns")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--expect-chains", type=int, help="fail unless exactly this many chains are traced")
    setup.add_argument("--force-tied-gates", action="store_true",
                       help="diagnose only: force high the test enable of clock gates where it is tied low or open")
    setup.add_argument("--out", required=True)

    broken = commands.add_parser("break", help="copy a netlist with one flop of the longest chain bypassed")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True, help="chains.json written by prepare")
    broken.add_argument("--files", required=True, help="the bench's file list, to point at the copy")
    broken.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    else:
        break_chain(args)


if __name__ == "__main__":
    main()
