#!/usr/bin/env python3
"""Hand-off notes of a release with spare cells."""

import argparse
import collections
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MEMBER = re.compile(r"^spare_(s\d+|ring)_(?:(tielo)|([a-z0-9]+)_(\d+))$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
TYPES = ["nand2", "nor2", "inv", "buf", "aoi21", "oai21", "xnor2", "ao22", "ff", "ringff"]


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        sys.exit(f"handoff notes: no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"handoff notes: no units in {path}")
    scale = float(units.group(1))

    # Find the spares and their places
    spares = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = COMPONENT.match(statement)
        if not match:
            continue
        name, master, x, y = match.groups()
        member = MEMBER.match(name)
        if member:
            spares[name] = (member.group(1), member.group(2) or member.group(3), master,
                            int(x) / scale, int(y) / scale)
    if not spares:
        sys.exit(f"handoff notes: no spare cells in {path}")

    # Mark a gate as used when its output drives anything, and a flip-flop when its D leaves the tie cell. A spare
    # flip-flop's output always drives the scan chain.
    used = set()
    for statement in section(text, "NETS").split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        members = [instance for instance, _ in pins if instance in spares]
        if not members:
            continue
        tied = any(spares[instance][1] == "tielo" for instance in members)
        for instance, pin in pins:
            if instance not in spares:
                continue
            kind = spares[instance][1]
            if kind in ("ff", "ringff"):
                if pin == "D" and not tied:
                    used.add(instance)
            elif kind != "tielo" and pin == "Y" and len(pins) > 1:
                used.add(instance)
    return spares, used


def level_section(level, path):
    spares, used = read_def(path)
    islands = collections.defaultdict(list)
    for name, (island, kind, master, x, y) in spares.items():
        islands[island].append((kind, name, master, x, y))
    lines = [level, "-" * len(level), ""]
    total = collections.Counter(kind for _, kind, *_ in spares.values() if kind != "tielo")
    free = collections.Counter(kind for name, (_, kind, *_) in spares.items() if kind != "tielo" and name not in used)
    lines += [f"{len(islands)} islands, {sum(total.values())} spare cells, {len(used)} used, "
              f"{sum(free.values())} free. Places are the mean of each island's cell origins, in um.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Island", "     - Place", "     - Free cells",
              "     - Used cells"]
    for island in sorted(islands, key=lambda key: (key != "ring", key)):
        members = sorted(islands[island])
        x = sum(member[3] for member in members) / len(members)
        y = sum(member[4] for member in members) / len(members)
        free_names = [name for kind, name, *_ in members if kind != "tielo" and name not in used]
        used_names = [name for kind, name, *_ in members if name in used]
        lines += [f"   * - ``{island}``", f"     - {x:.1f}, {y:.1f}",
                  "     - " + (", ".join(f"``{name}``" for name in free_names) or "none"),
                  "     - " + (", ".join(f"``{name}``" for name in used_names) or "none")]
    lines += ["", "Free cells by type: " + ", ".join(f"{kind} {free[kind]} of {total[kind]}"
                                                      for kind in TYPES if total[kind]) + ".", ""]
    print(f"handoff notes: {level}: {len(islands)} islands, {len(used)} spares used, {sum(free.values())} free")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level and its final DEF")
    parser.add_argument("--release", required=True)
    parser.add_argument("--revision", required=True, help="the value that REVISION reads, as 0x1201")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-metal-rules", action="store_true",
                        help="the release has no make rules of its own for a metal-only change yet")
    args = parser.parse_args()

    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=7", "HEAD"], check=True,
                            capture_output=True, text=True).stdout.strip()
    title = f"Release {args.release} hand-off notes"
    lines = [title, "=" * len(title), "",
             f"These files are release {args.release} of the occupancy sampler, built from commit ``{commit}``.",
             "",
             "Revision",
             "--------",
             "",
             f"REVISION reads {args.revision} at every node (top 0x04, rows 0x06). Bits [15:8] give the base-layer",
             "release and bits [3:0] the metal revision. Each metal revision bit is driven by one of the tie cells",
             "``u_revision.g_bit[i].u_high`` and ``u_revision.g_bit[i].u_low`` of the level's register block, which",
             "stand side by side, so the next metal-only change sets the revision by moving that net.",
             "",
             "Spare cells",
             "-----------",
             "",
             "Each island holds two NAND2, two NOR2, two inverters, a buffer, an AOI21, an OAI21, an XNOR2, an AO22",
             "and a scan flip-flop on ``core_clk``, with a tie-low cell on every input. The ``ring`` island also holds",
             "two scan flip-flops on ``ring_clk`` beside the ring node. Spare flip-flops are clocked, take",
             "``scan_en`` and sit in the scan chains with D tied low. Every standard cell lies within 30 um of a",
             "complete island.",
             ""]
    for level, path in args.level:
        lines += level_section(level, path)
    lines += ["Next metal-only change", "----------------------", ""]
    if args.no_metal_rules:
        lines += [f"The Makefile has no rules yet for a metal-only change of release {args.release}. Release 1.2's rules",
                  "(``make layout-sketch_row-metal``, ``scripts/metal_eco.py``) take a level's final layout as their base,",
                  f"so a change of release {args.release} names its final layouts as the base and keeps the same steps.",
                  "The patched RTL is synthesised, the nets whose loads move to new logic are found, that logic is",
                  "mapped onto the free spares within 30 um of the cells that it joins, and the changed nets are routed",
                  "again.",
                  ""]
        write(args.out, lines)
        return
    lines += ["Add the RTL change as a patch in ``eco/metal/`` and run ``make layout-sketch_row-metal`` and then",
              "``make layout-occupancy_sampler-metal``. Each level's stage synthesises the patched RTL, finds the",
              "nets whose loads move to new logic, maps that logic onto the free spares within 30 um of the cells",
              "that it joins, and routes the changed nets. The stage's report lists the spares used and those left",
              "in each island, and it stops if a cell finds no free spare of its type in reach. ``make signoff-1.2``",
              "then signs off both levels with the base layers kept.",
              ""]
    write(args.out, lines)


def write(path, lines):
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(lines))
    print(f"handoff notes: written to {path}")


if __name__ == "__main__":
    main()
