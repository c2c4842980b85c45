#!/usr/bin/env python3
"""Spare cell islands and their reach."""

import argparse
import collections
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_lef  # noqa: E402

# Fixed mix of every island: type, master and least count
MIX = {
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2),
    "inv": ("INVx1_ASAP7_75t_R", 2),
    "buf": ("BUFx2_ASAP7_75t_R", 1),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 1),
    "oai21": ("OAI21x1_ASAP7_75t_R", 1),
    "xnor2": ("XNOR2x1_ASAP7_75t_R", 1),
    "ao22": ("AO22x1_ASAP7_75t_R", 1),
    "ff": ("SDFHx1_ASAP7_75t_R", 1),
}
RING_MIX = dict(MIX, ringff=("SDFHx1_ASAP7_75t_R", 2))
RING_ISLAND = "ring"
TIE = re.compile(r"^TIELOx1_ASAP7_75t_(R|L|SL)$")

MEMBER = re.compile(r"^spare_(s\d+|ring)_(?:(tielo)|([a-z0-9]+)_(\d+))$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

# Ring node cells of each level, by instance prefix
RING_NODES = {"sketch_row": "u_registers.u_ring_node.", "occupancy_sampler": "u_ring_node."}

REACH_LIMIT = 30.0
RING_LIMIT = 20.0


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, text):
        print(f"check_spares: {'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed.append(name)


def read_components(path):
    """Header and placed components of a DEF, up to the end of its COMPONENTS section."""
    header = {}
    components = {}
    declared = None
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if declared is None:
                if not words or words[0] == "#":
                    continue
                if words[0] == "DESIGN":
                    header["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    header["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit():
                        raise Unreadable(f"line {number}: {line.strip()}")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if statement and statement[-1] == ";":
                components.update([parse_component(statement[:-1], number)])
                statement = []
        else:
            raise Unreadable("no COMPONENTS section" if declared is None else "no END COMPONENTS")
    if statement:
        raise Unreadable(f"unfinished component at the end of the section: {' '.join(statement[:4])}")
    for key in ("design", "units", "die"):
        if key not in header:
            raise Unreadable(f"no {key.upper()} in the header" if key != "units" else "no UNITS DISTANCE MICRONS")
    if len(header["die"]) < 4 or len(header["die"]) % 2:
        raise Unreadable("DIEAREA is not a list of points")
    if len(components) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} and holds {len(components)}")
    units = header["units"]
    points = header["die"]
    header["die"] = (min(points[0::2]) / units, min(points[1::2]) / units,
                     max(points[0::2]) / units, max(points[1::2]) / units)
    for name, (master, place, orient) in components.items():
        components[name] = (master, (place[0] / units, place[1] / units), orient)
    return header, components


def parse_component(words, number):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"component ending at line {number}: {' '.join(words[:6])}")
    name, master = words[1].replace("\\", ""), words[2]
    for at, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            place = words[at + 1:at + 6]
            if len(place) != 5 or place[0] != "(" or place[3] != ")":
                raise Unreadable(f"placement of {name} at line {number}: {' '.join(place)}")
            try:
                return name, (master, (int(place[1]), int(place[2])), place[4])
            except ValueError:
                raise Unreadable(f"placement of {name} at line {number}: {' '.join(place)}") from None
    raise Unreadable(f"{name} ({master}) is not placed")


def centre_of(place, orient, size):
    width, height = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
    return (place[0] + width / 2, place[1] + height / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell islands of a level's final DEF: their mix, "
                                                 "their reach over the level's cells and the ring island's flops.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--level", required=True, choices=sorted(RING_NODES))
    parser.add_argument("--lef", nargs="+", default=os.environ.get("SC_LEF", "").split(),
                        help="standard cell LEF files of the kit (default: $SC_LEF)")
    parser.add_argument("--drop-island", metavar="ID",
                        help="remove this island before checking, or the one nearest the die centre with 'central'")
    parser.add_argument("--expect-fail", nargs="+", metavar="CHECK",
                        help="pass only if exactly these checks fail")
    args = parser.parse_args()

    try:
        report = check(args)
    except (Unreadable, OSError) as error:
        print(f"check_spares: FAIL, cannot check {args.def_file}: {error}")
        sys.exit(1)

    # Give the verdict
    if args.expect_fail:
        wanted = sorted(set(args.expect_fail))
        if sorted(report.failed) == wanted:
            print(f"check_spares: failed as expected, on {', '.join(wanted)}")
            sys.exit(0)
        print(f"check_spares: FAIL, the bad input failed on {', '.join(report.failed) or 'nothing'}, "
              f"not on exactly {', '.join(wanted)}")
        sys.exit(1)
    print(f"check_spares: {args.level} {'FAIL on ' + ', '.join(report.failed) if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


def check(args):
    report = Report()

    # Read the kit's cell sizes
    if not args.lef:
        raise Unreadable("no standard cell LEF given, and SC_LEF is not set")
    print(f"check_spares: reading {len(args.lef)} cell LEF files")
    masters, _ = read_lef(args.lef)

    # Read the placed components
    print(f"check_spares: reading {args.def_file}")
    header, components = read_components(args.def_file)
    if header["design"] != args.level:
        raise Unreadable(f"the DEF holds {header['design']}, not {args.level}")
    die = header["die"]
    print(f"check_spares: {len(components)} components, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # Sort the components into spares, standard cells and the rest
    islands = collections.defaultdict(dict)
    misnamed, cells, unknown = [], {}, set()
    others = collections.Counter()
    for name, (master, place, orient) in components.items():
        match = MEMBER.match(name)
        if match:
            island, tie, kind, _ = match.groups()
            islands[island][name] = ("tielo" if tie else kind, master, place)
            continue
        if name.rsplit(".", 1)[-1].startswith("spare_"):
            misnamed.append(name)
            continue
        if not KIT_CELL.search(master):
            others["blocks"] += 1
        elif master not in masters:
            unknown.add(master)
        elif masters[master].kind in PHYSICAL_CLASSES:
            others["physical"] += 1
        else:
            cells[name] = (master, centre_of(place, orient, masters[master].size))
    if unknown:
        raise Unreadable(f"{len(unknown)} masters missing from the cell LEF files, as {sorted(unknown)[:3]}")
    print(f"check_spares: {len(cells)} standard cells, {others['physical']} fill and tap cells, "
          f"{others['blocks']} blocks, {sum(len(members) for members in islands.values())} spares "
          f"in {len(islands)} islands")

    # Take the island centre as the mean of its members' origins, tie cell included
    centres = {island: (sum(place[0] for *_, place in members.values()) / len(members),
                        sum(place[1] for *_, place in members.values()) / len(members))
               for island, members in islands.items()}

    # Drop an island for the failing test
    if args.drop_island:
        dropped = args.drop_island
        if dropped == "central" and islands:
            middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
            dropped = min(sorted(centres), key=lambda island: manhattan(centres[island], middle))
        if dropped not in islands:
            raise Unreadable(f"no island {dropped} to drop")
        print(f"check_spares: dropping island {dropped} at ({centres[dropped][0]:.1f}, {centres[dropped][1]:.1f}) "
              f"and its {len(islands[dropped])} cells")
        del islands[dropped], centres[dropped]

    # Check each island's members against the mix
    faults = [f"{name} does not follow the island naming" for name in sorted(misnamed)]
    complete = []
    counts = {}
    for island in sorted(islands):
        mix = RING_MIX if island == RING_ISLAND else MIX
        count = collections.Counter()
        for name, (kind, master, _) in sorted(islands[island].items()):
            count[kind] += 1
            if kind == "tielo":
                if not TIE.match(master):
                    faults.append(f"{name} is {master}, not a tie-low cell")
            elif kind not in mix:
                faults.append(f"{name} is of no type of island {island}")
            elif master != mix[kind][0]:
                faults.append(f"{name} is {master}, not {mix[kind][0]}")
        short = [kind for kind, (_, least) in mix.items() if count[kind] < least]
        if count["tielo"] != 1:
            faults.append(f"island {island} has {count['tielo']} tie-low cells, not one")
        if short:
            missing = ", ".join(f"{kind} ({count[kind]} of {mix[kind][1]})" for kind in short)
            faults.append(f"island {island} lacks {missing}")
        else:
            complete.append(island)
        counts[island] = count
    if not islands:
        faults.append("no spare islands")
    for fault in faults:
        print(f"check_spares: {fault}")
    report.item("islands", not faults, f"{len(complete)} of {len(islands)} islands complete, "
                f"{len(faults)} {'fault' if len(faults) == 1 else 'faults'}")

    # Print the spare count table
    kinds = list(RING_MIX) + ["tielo"]
    total = sum(counts.values(), collections.Counter())
    print(f"check_spares: spare cells of {args.level}")
    print(f"  {'island':<8} {'x um':>8} {'y um':>8} " + " ".join(f"{kind:>6}" for kind in kinds) + "  complete")
    for island in sorted(islands):
        print(f"  {island:<8} {centres[island][0]:8.1f} {centres[island][1]:8.1f} "
              + " ".join(f"{counts[island][kind]:6d}" for kind in kinds)
              + f"  {'yes' if island in complete else 'no'}")
    print(f"  {'level':<8} {'':8} {'':8} " + " ".join(f"{total[kind]:6d}" for kind in kinds))

    # Check that every standard cell lies near a complete island
    near = [(island, centres[island]) for island in complete]
    worst = (-1.0, None, None)
    beyond = 0
    for name, (_, centre) in cells.items():
        distance, island = min(((manhattan(centre, place), island) for island, place in near), default=(None, None))
        if distance is None:
            break
        beyond += distance > REACH_LIMIT
        if distance > worst[0]:
            worst = (distance, name, island)
    if not near or not cells:
        report.item("reach", False, f"{len(cells)} standard cells and {len(near)} complete islands")
    else:
        distance, name, island = worst
        report.item("reach", distance <= REACH_LIMIT,
                    f"worst {distance:.1f} um (Manhattan, cell centre to island centre) from {name} to island "
                    f"{island}, at most {REACH_LIMIT:g} um; {beyond} of {len(cells)} cells beyond")

    # Check the ring island's flops against the node's flip-flop centroid
    prefix = RING_NODES[args.level]
    node = [centre_of(place, orient, masters[master].size) for name, (master, place, orient) in components.items()
            if name.startswith(prefix) and FLOP.match(master) and master in masters]
    flops = sorted((name, centre_of(place, components[name][2], masters[master].size))
                   for name, (kind, master, place) in islands.get(RING_ISLAND, {}).items()
                   if kind == "ringff" and master in masters)
    if not node:
        report.item("ring", False, f"no flip-flops under {prefix}")
    elif len(flops) < RING_MIX["ringff"][1]:
        report.item("ring", False, f"{len(flops)} ringff flops in island {RING_ISLAND}, "
                                   f"not {RING_MIX['ringff'][1]}")
    else:
        centroid = (sum(x for x, _ in node) / len(node), sum(y for _, y in node) / len(node))
        distances = [(manhattan(centre, centroid), name) for name, centre in flops]
        report.item("ring", max(distances)[0] <= RING_LIMIT,
                    f"ring node centroid of {len(node)} flip-flops at ({centroid[0]:.1f}, {centroid[1]:.1f}); "
                    + ", ".join(f"{name} {distance:.1f} um" for distance, name in distances)
                    + f" (Manhattan, at most {RING_LIMIT:g} um)")
    return report


if __name__ == "__main__":
    main()
