#!/usr/bin/env python3
"""Spare island planning."""

import argparse
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_lef  # noqa: E402

# Island mix: type, master and count, in packing order
MIX = [
    ("ff", "SDFHx1_ASAP7_75t_R", 1),
    ("xnor2", "XNOR2x1_ASAP7_75t_R", 1),
    ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 1),
    ("oai21", "OAI21x1_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("inv", "INVx1_ASAP7_75t_R", 2),
]
RING_MIX = [("ringff", "SDFHx1_ASAP7_75t_R", 2)] + MIX
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")
ORIENT = {"N": "R0", "FS": "MX"}

# Window around a candidate centre that an island may spread over
WINDOW_X = 4.0
WINDOW_ROWS = 6

# Grid of candidate centres, and of the cells as the cover counts them
CANDIDATE_STEP = 2.0
BIN = 1.0


class Layout:
    def __init__(self, def_path, masters, unfilled=False, cover_pins=False):
        self.rows = {}
        in_pins = False
        pin = None
        segments = {}
        blocked = []
        footprints = []
        self.cells = []
        self.free = {}
        self.node = []
        self.components = {}
        fillers = {}
        for line in open(def_path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                in_pins = False
                continue
            if in_pins:
                if words[0] == "-":
                    pin = [words[1], "USE" not in words or words[words.index("USE") + 1] == "SIGNAL"]
                elif "USE" in words and pin is not None:
                    pin[1] = words[words.index("USE") + 1] == "SIGNAL"
                if cover_pins and pin is not None and pin[1] and ("PLACED" in words or "FIXED" in words):
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    self.cells.append(("pin:" + pin[0], int(words[at + 2]) / self.units,
                                       int(words[at + 3]) / self.units, "PIN"))
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[0] == "ROW":
                y = int(words[4])
                self.rows[y] = {"x": int(words[3]), "orient": words[5], "count": int(words[7]),
                                "step": int(words[11])}
                segments.setdefault(y, []).append((int(words[3]), int(words[3]) + int(words[7]) * int(words[11])))
            elif words[:2] == ["-", "PLACEMENT"] and "RECT" in words:
                values = [int(value) for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                blocked.append(tuple(values[:4]))
            elif words[0] == "-" and ("PLACED" in words or "FIXED" in words):
                at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                name, master = words[1].replace("\\", ""), words[2]
                x, y = int(words[at + 2]), int(words[at + 3])
                self.components[name] = (master, x, y)
                info = masters.get(master)
                if info is None:
                    sys.exit(f"spare_plan: no LEF for {master}")
                orient = words[at + 5] if len(words) > at + 5 else "N"
                size = info.size if orient in ("N", "S", "FN", "FS") else info.size[::-1]
                footprints.append((x, y, x + round(size[0] * self.units), y + round(size[1] * self.units)))
                if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
                    continue
                width = round(info.size[0] * self.units)
                if info.kind == "CORE SPACER":
                    fillers.setdefault(y, []).append((x, x + width))
                elif info.kind not in PHYSICAL:
                    self.cells.append((name, (x + width / 2) / self.units,
                                       (y + info.size[1] * self.units / 2) / self.units, master))
        if not self.rows:
            sys.exit("spare_plan: no rows in the DEF")
        self.height = round(masters[TIE_MASTER].size[1] * self.units)

        # Without fill, the free spans are the rows less every placed cell, macro and placement blockage
        if unfilled:
            fillers = {}
            height = self.height
            for y, pieces in segments.items():
                spans = [list(piece) for piece in pieces]
                for x0, y0, x1, y1 in footprints + blocked:
                    if y0 >= y + height or y1 <= y:
                        continue
                    cut = []
                    for start, end in spans:
                        if x1 <= start or x0 >= end:
                            cut.append([start, end])
                            continue
                        if x0 > start:
                            cut.append([start, x0])
                        if x1 < end:
                            cut.append([x1, end])
                    spans = cut
                fillers[y] = [tuple(span) for span in spans if span[1] > span[0]]

        # Merge each row's fillers into free spans
        for y, spans in fillers.items():
            merged = []
            for start, end in sorted(spans):
                if merged and start <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], end)
                else:
                    merged.append([start, end])
            self.free[y] = merged
        self.row_ys = numpy.array(sorted(self.rows))


def pack(layout, mix, widths, centre_x, centre_y):
    """Place every member of an island in the free spans near a centre, widest first, each at the free place
    nearest the centre. Returns (kind, index, master, x, y, orient) in database units, or None where it does not
    fit."""
    units = layout.units
    cx, cy = centre_x * units, centre_y * units
    reach_x = WINDOW_X * units
    index = numpy.searchsorted(layout.row_ys, cy)
    ys = layout.row_ys[max(0, index - WINDOW_ROWS):index + WINDOW_ROWS]
    spans = {}
    for y in ys:
        y = int(y)
        spans[y] = [list(span) for span in layout.free.get(y, ()) if span[1] > cx - reach_x and span[0] < cx + reach_x]
    placed = []
    members = [(kind, master, count) for kind, master, count in mix]
    order = sorted(((widths[master], kind, n, master) for kind, master, count in members for n in range(count)),
                   key=lambda item: -item[0])
    order.append((widths[TIE_MASTER], "tielo", 0, TIE_MASTER))
    for width, kind, n, master in order:
        best = None
        for y, row_spans in spans.items():
            row = layout.rows[y]
            step = row["step"]
            dy = abs(y + layout.height / 2 - cy)
            for at, (start, end) in enumerate(row_spans):
                if end - start < width:
                    continue
                # Nearest site-aligned place in the span to the centre that leaves no gap of one site, which
                # the legalizer would close by moving the cell
                near = row["x"] + round((min(max(cx - width / 2, start), end - width) - row["x"]) / step) * step
                for x in (near, near - step, near + step, start, end - width, start + 2 * step, end - width - 2 * step):
                    if x < start or x + width > end or (x - row["x"]) % step:
                        continue
                    if x - start == step or end - x - width == step:
                        continue
                    if abs(x + width / 2 - cx) > reach_x:
                        continue
                    cost = abs(x + width / 2 - cx) + dy
                    if best is None or cost < best[0]:
                        best = (cost, y, at, x)
        if best is None:
            return None
        _, y, at, x = best
        start, end = spans[y][at]
        pieces = [[start, x], [x + width, end]]
        spans[y][at:at + 1] = [piece for piece in pieces if piece[1] - piece[0] > 0]
        placed.append((kind, n, master, x, y, ORIENT[layout.rows[y]["orient"]]))
    return placed


def centre_of(placed, units):
    count = len(placed) * units
    return (sum(item[3] for item in placed) / count, sum(item[4] for item in placed) / count)


def main():
    parser = argparse.ArgumentParser(description="Plan spare islands in the free sites of a routed layout so that "
                                                 "every standard cell lies near a complete island.")
    parser.add_argument("--def", dest="def_file", required=True, help="start DEF, with its fill")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    parser.add_argument("--ring-node", required=True, help="name prefix of the ring node's cells")
    parser.add_argument("--reach", type=float, default=27.0, help="aimed distance from a cell to an island centre")
    parser.add_argument("--ring-reach", type=float, default=12.0,
                        help="aimed distance from the ring flops to the ring node's flop centroid")
    parser.add_argument("--unfilled", action="store_true",
                        help="the DEF is a placement without fill: take the free sites as the rows less the cells")
    parser.add_argument("--cover-pins", action="store_true",
                        help="cover the signal pins too, where the port buffers go after the plan")
    parser.add_argument("--out", required=True, help="plan for the layout stage (Tcl)")
    parser.add_argument("--report", required=True, help="table of islands and reach")
    args = parser.parse_args()

    print("spare_plan: reading LEF files")
    masters, _ = read_lef(args.lef)
    widths = {}
    print(f"spare_plan: reading {args.def_file}")
    layout = Layout(args.def_file, masters, args.unfilled, args.cover_pins)
    units = layout.units
    for _, master, _ in RING_MIX + [(None, TIE_MASTER, 1)]:
        widths[master] = round(masters[master].size[0] * units)
    free = sum(end - start for spans in layout.free.values() for start, end in spans) / units
    print(f"spare_plan: {len(layout.cells)} standard cells, {len(layout.rows)} rows, {free:.0f} um of free row")

    # Ring island first, beside the centroid of the ring node's flip-flops
    node = [(x, y) for name, x, y, master in layout.cells
            if name.startswith(args.ring_node) and re.match(r"^(DFF|SDF)", master)]
    if not node:
        sys.exit(f"spare_plan: no flip-flops under {args.ring_node}")
    node_x = sum(x for x, _ in node) / len(node)
    node_y = sum(y for _, y in node) / len(node)
    print(f"spare_plan: ring node centroid of {len(node)} flip-flops at ({node_x:.1f}, {node_y:.1f})")
    ring = None
    for radius in numpy.arange(0.0, args.ring_reach + 0.01, 0.5):
        for dx, dy in [(0, 0)] if radius == 0 else [(radius, 0), (-radius, 0), (0, radius), (0, -radius),
                                                    (radius, radius), (-radius, -radius), (radius, -radius),
                                                    (-radius, radius)]:
            placed = pack(layout, RING_MIX, widths, node_x + dx, node_y + dy)
            if placed is None:
                continue
            far = max(abs((x + widths[m] / 2) / units - node_x) + abs((y + layout.height / 2) / units - node_y)
                      for kind, n, m, x, y, o in placed if kind == "ringff")
            if far <= args.ring_reach:
                ring = (placed, far)
                break
        if ring:
            break
    if ring is None:
        sys.exit(f"spare_plan: no room for the ring island within {args.ring_reach} um of the ring node")
    print(f"spare_plan: ring island at ({centre_of(ring[0], units)[0]:.1f}, {centre_of(ring[0], units)[1]:.1f}), "
          f"its flops at most {ring[1]:.1f} um from the node")

    # Take each used site out of the free spans
    def occupy(placed):
        for kind, n, master, x, y, orient in placed:
            spans = layout.free[y]
            for at, (start, end) in enumerate(spans):
                if start <= x and x + widths[master] <= end:
                    spans[at:at + 1] = [piece for piece in ([start, x], [x + widths[master], end])
                                        if piece[1] > piece[0]]
                    break
            else:
                sys.exit(f"spare_plan: {kind} at ({x}, {y}) is not in a free span")

    occupy(ring[0])
    islands = [("ring", ring[0])]

    # Bin the cells for the cover
    xs = numpy.array([x for _, x, _, _ in layout.cells])
    ys = numpy.array([y for _, _, y, _ in layout.cells])
    bins = {}
    for x, y in zip(xs, ys):
        key = (int(x // BIN), int(y // BIN))
        bins[key] = bins.get(key, 0) + 1
    bin_x = numpy.array([(key[0] + 0.5) * BIN for key in bins])
    bin_y = numpy.array([(key[1] + 0.5) * BIN for key in bins])
    bin_count = numpy.array(list(bins.values()))
    limit = args.reach - BIN

    def covered_by(centre):
        return numpy.abs(bin_x - centre[0]) + numpy.abs(bin_y - centre[1]) <= limit

    uncovered = ~covered_by(centre_of(ring[0], units))

    # Cover the rest greedily from a grid of candidate centres, each packed in the free spans left
    print(f"spare_plan: covering {len(bins)} bins of cells within {args.reach:g} um")
    grid = [(x, y) for x in numpy.arange(xs.min(), xs.max() + CANDIDATE_STEP, CANDIDATE_STEP)
            for y in numpy.arange(ys.min(), ys.max() + CANDIDATE_STEP, CANDIDATE_STEP)]
    candidates = {}
    for point in grid:
        placed = pack(layout, MIX, widths, *point)
        if placed:
            candidates[point] = placed
    print(f"spare_plan: {len(candidates)} of {len(grid)} candidate centres have room for an island")
    while uncovered.any():
        best = None
        for point, placed in candidates.items():
            gain = int(bin_count[uncovered & covered_by(centre_of(placed, units))].sum())
            if best is None or gain > best[0]:
                best = (gain, point)
        if best is None or best[0] == 0:
            sys.exit(f"spare_plan: {int(bin_count[uncovered].sum())} cells cannot be covered")
        placed = pack(layout, MIX, widths, *best[1])
        occupy(placed)
        islands.append((None, placed))
        uncovered &= ~covered_by(centre_of(placed, units))
        print(f"spare_plan: island {len(islands) - 1} at ({centre_of(placed, units)[0]:.1f}, "
              f"{centre_of(placed, units)[1]:.1f}) covers {best[0]} more cells, "
              f"{int(bin_count[uncovered].sum())} left")

        # Pack again the candidates whose window the new island took sites from
        for point in list(candidates):
            if abs(point[0] - best[1][0]) <= 2 * WINDOW_X + 1 and \
                    abs(point[1] - best[1][1]) <= 2 * WINDOW_ROWS * layout.height / units + 1:
                again = pack(layout, MIX, widths, *point)
                if again:
                    candidates[point] = again
                else:
                    del candidates[point]

    # Drop islands that the others make redundant, the last placed first
    centres = [centre_of(placed, units) for _, placed in islands]
    distance = numpy.array([numpy.abs(xs - cx) + numpy.abs(ys - cy) for cx, cy in centres])
    keep = list(range(len(islands)))
    for index in reversed(range(1, len(islands))):
        others = [k for k in keep if k != index]
        if distance[others].min(axis=0).max() <= args.reach:
            keep.remove(index)
            print(f"spare_plan: island {index} is not needed")
    islands = [islands[k] for k in keep]
    distance = distance[keep]

    # Name the islands from south-west to north-east, the ring island apart
    def place_key(index):
        cx, cy = centre_of(islands[index][1], units)
        return (round(cy / 10), cx)

    order = [0] + sorted(range(1, len(islands)), key=place_key)
    named = [("ring", islands[0][1])] + [(f"s{rank:02d}", islands[index][1]) for rank, index in enumerate(order[1:])]
    distance = distance[order]
    nearest = distance.min(axis=0)
    worst = int(nearest.argmax())

    # Write the plan and the report
    lines = ["# Spare islands planned by scripts/spare_plan.py", "", "set spare_cells {"]
    for island, placed in named:
        for kind, n, master, x, y, orient in sorted(placed, key=lambda item: (item[1], item[0])):
            name = f"spare_{island}_tielo" if kind == "tielo" else f"spare_{island}_{kind}_{n}"
            lines.append(f"    {{{name} {island} {kind} {master} {x} {y} {orient}}}")
    lines.append("}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    report = [f"{'island':<8} {'x um':>8} {'y um':>8} {'cells':>6} {'nearest':>8}"]
    for index, (island, placed) in enumerate(named):
        cx, cy = centre_of(placed, units)
        report.append(f"{island:<8} {cx:8.1f} {cy:8.1f} {len(placed):6d} {int((nearest == distance[index]).sum()):8d}")
    report.append("")
    report.append(f"worst reach {nearest[worst]:.1f} um, from {layout.cells[worst][0]}")
    report.append(f"ring flops at most {ring[1]:.1f} um from the ring node's flop centroid "
                  f"({node_x:.1f}, {node_y:.1f})")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"spare_plan: {len(named)} islands, {sum(len(p) for _, p in named)} cells, plan in {args.out}")
    if nearest[worst] > args.reach:
        sys.exit(f"spare_plan: worst reach {nearest[worst]:.1f} um is over {args.reach:g} um")


if __name__ == "__main__":
    main()
