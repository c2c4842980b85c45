#!/usr/bin/env python3
"""Clock insertion and skew at the partition interfaces."""

import argparse
import collections
import csv
import pathlib
import sys

SESSIONS = ["func_slow", "func_typical", "func_fast"]


def read_table(path):
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def middle(early, late):
    try:
        return (float(early) + float(late)) / 2
    except ValueError:
        return None


def interface_of(port):
    return "broadcast" if port.startswith("bcast_") else "results"


def span(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    return f"{min(values):.1f} to {max(values):.1f}"


def table(headers, rows):
    """An RST simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def measure(session, limit):
    """Rows of the insertion and interface tables for one session, and the registers off the mean."""
    registers = read_table(session / "registers.tsv")
    arrival = {}
    level = collections.defaultdict(list)
    copies = collections.defaultdict(list)
    for row in registers:
        if row["clock"] != "core_clk":
            continue
        value = middle(row["early_ps"], row["late_ps"])
        if value is None:
            continue
        arrival[row["pin"]] = value
        level["all"].append(value)
        copies[row["copy"]].append(value)
    mean = sum(level["all"]) / len(level["all"])

    # Measure insertion at each copy's clock pin and at its registers
    clock_pins = {row["copy"]: middle(row["arrival_min_ps"], row["arrival_max_ps"])
                  for row in read_table(session / "ports.tsv") if row["port"] == "core_clk"}
    insertion = []
    for copy, values in sorted(copies.items()):
        pin = clock_pins.get(copy)
        insertion.append([copy, "-" if pin is None else f"{pin:.1f}", f"{sum(values) / len(values):.1f}",
                          f"{min(values):.1f} to {max(values):.1f}"])

    # Pair the launch and capture registers of the worst path through each port
    groups = collections.defaultdict(lambda: {"launch": [], "capture": [], "skew": [], "off": []})
    far = []
    for row in read_table(session / "interface.tsv"):
        group = groups[row["copy"], interface_of(row["port"])]
        launch = middle(row["launch_early_ps"], row["launch_late_ps"])
        capture = middle(row["capture_early_ps"], row["capture_late_ps"])
        group["launch"].append(launch)
        group["capture"].append(capture)
        if launch is not None and capture is not None:
            group["skew"].append(capture - launch)
        for pin, value in ((row["launch"], launch), (row["capture"], capture)):
            if value is None:
                continue
            group["off"].append(value - mean)
            if abs(value - mean) > limit:
                far.append((pin, value - mean))
    interfaces = []
    for (copy, name), group in sorted(groups.items()):
        worst = max(group["off"], key=abs, default=None)
        interfaces.append([copy, name, span(group["launch"]), span(group["capture"]), span(group["skew"]),
                           "-" if worst is None else f"{worst:+.1f}"])
    return mean, insertion, interfaces, far


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the flat run's folder, with one MODE_CORNER folder a session")
    parser.add_argument("--limit", type=float, default=30.0,
                        help="the farthest, in ps, that an interface register may be clocked from the mean of all")
    parser.add_argument("--sessions", nargs="+", default=SESSIONS)
    parser.add_argument("--out", help="where the report goes; FOLDER/interface_skew.rst by default")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if some register is too far off")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    lines = [f"Clock at the partition interfaces of {folder.name}", "=" * (39 + len(folder.name)), ""]
    failures = []
    for name in args.sessions:
        session = folder / name
        if not (session / "interface.tsv").is_file():
            sys.exit(f"interface_skew: FAIL, no session {name} in {folder}")
        clocks = {row["clocks"] for row in read_table(session / "summary.tsv")}
        if clocks != {"propagated"}:
            sys.exit(f"interface_skew: FAIL, the clocks of {name} are {', '.join(sorted(clocks))}, so there is no "
                     "insertion to measure")
        mean, insertion, interfaces, far = measure(session, args.limit)
        title = f"{name.replace('_', ' mode, ')} corner: mean core_clk arrival {mean:.1f} ps"
        lines += [title, "-" * len(title), ""]
        lines += table(["Copy", "Clock pin (ps)", "Register mean (ps)", "Register range (ps)"], insertion)
        lines += table(["Copy", "Interface", "Launch (ps)", "Capture (ps)", "Skew (ps)", "Worst off mean (ps)"], interfaces)
        failures += [f"{name}: {pin} is clocked {offset:+.1f} ps from the mean" for pin, offset in far]

    report = "\n".join(lines)
    out = pathlib.Path(args.out) if args.out else folder / "interface_skew.rst"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(report + "\n")
    print(report)
    print(f"interface_skew: written to {out}")
    for failure in failures[:10]:
        print(f"interface_skew: {failure}")
    if args.expect_fail:
        print(f"interface_skew: {'registers off the mean found, as expected' if failures else 'none off the mean, so the check is broken'}")
        sys.exit(0 if failures else 1)
    print(f"interface_skew: {'FAIL, ' + str(len(failures)) + ' interface registers more than ' + format(args.limit, 'g') + ' ps off the mean' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
