#!/usr/bin/env python3
"""Flat timing report."""

import argparse
import collections
import csv
import fnmatch
import pathlib
import re
import sys
import tomllib

JUDGED = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
# Periods in ps by mode and clock, read from the configuration
PERIODS = {}
SETUP_UNCERTAINTY = 24.0
CLOCK_PORTS = {"core_clk", "ring_clk"}


def read_table(path):
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def group_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    if name in ("scan_in", "scan_out"):
        return port
    for prefix in ("bcast_", "result_", "ring_in_", "ring_out_"):
        if name.startswith(prefix):
            return prefix + "*"
    if name in ("scan_en", "test_mode"):
        return "scan_en, test_mode"
    if name in ("core_rst_n", "ring_rst_n"):
        return "resets"
    return name


def clock_of(group):
    return "ring_clk" if group.startswith("ring_") or group.endswith("[1]") else "core_clk"


def clock_periods(config_path):
    """Each mode's period of each clock in ps, from the [[timing.clock]] entries of the configuration and the
    files that it includes, the first entry that names the clock in that mode counting."""
    entries = []
    pending = [pathlib.Path(config_path)]
    while pending:
        data = tomllib.loads(pending.pop(0).read_text())
        entries += data.get("timing", {}).get("clock", [])
        include = data.get("include", [])
        pending += [pathlib.Path(name) for name in ([include] if isinstance(include, str) else include)]
    periods = {}
    for mode in ("func", "shift"):
        for clock in sorted(CLOCK_PORTS):
            for entry in entries:
                names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
                if "period_ns" not in entry or ("modes" in entry and mode not in entry["modes"]):
                    continue
                if any(fnmatch.fnmatchcase(clock, name) for name in names):
                    periods.setdefault(mode, {})[clock] = 1000.0 * entry["period_ns"]
                    break
            else:
                sys.exit(f"flat_report: no period of {clock} in {mode} mode in {config_path} or its includes")
    return periods


def port_budget(config, port, mode, direction):
    """The share of the period that the partition's configuration leaves outside, for the first entry that
    names the port in this mode."""
    key = "input_pct" if direction == "input" else "output_pct"
    for entry in config.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
            return entry[key][1]
    return None


def port_least(config, port, mode):
    """The least share of the period that the partition's configuration counts on outside an input, for the
    first entry that names the port in this mode, or 0."""
    for entry in config.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if "input_pct" in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
            return entry["input_pct"][0]
    return 0


def means(registers):
    """Mean clock arrival, midway between early and late, of each copy's registers for each clock."""
    sums = collections.defaultdict(lambda: [0.0, 0])
    for row in registers:
        early, late = number(row["early_ps"]), number(row["late_ps"])
        if early is None or late is None:
            continue
        total = sums[row["copy"], row["clock"]]
        total[0] += (early + late) / 2
        total[1] += 1
    return {key: total / count for key, (total, count) in sums.items() if count}


def table(headers, rows):
    """An RST simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def fmt(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def reset_ports(config):
    """Ports that the partition's configuration names as reset inputs; a max delay bounds them, not a share."""
    return {name for entry in config.get("crossing", []) if entry.get("scheme") == "reset" for name in entry["from"]}


def port_groups(session, mode, config):
    """Worst slack and budget use of each copy's port groups in one session. The use is taken on the paths that
    one clock launches and captures, as the session lists them."""
    if not (session / "port_paths.tsv").is_file():
        sys.exit(f"flat_report: FAIL, {session} has no port_paths.tsv, so the budget use cannot be read; run flat timing again")
    clock_means = means(read_table(session / "registers.tsv"))
    resets = reset_ports(config)
    groups = {}
    for row in read_table(session / "ports.tsv"):
        port = row["port"]
        if port in CLOCK_PORTS:
            continue
        key = (row["copy"], group_of(port))
        entry = groups.setdefault(key, {"ports": 0, "setup": None, "hold": None, "used": None, "clock": None,
                                        "direction": row["direction"], "resets": True, "clocked": False,
                                        "problems": [], "budget": port_budget(config, port, mode, row["direction"]),
                                        "least": 0, "earliest": None})
        if row["direction"] == "input":
            entry["least"] = max(entry["least"], port_least(config, port, mode))
            mean = clock_means.get((row["copy"], clock_of(group_of(port))))
            arrival = number(row["arrival_min_ps"])
            if mean is not None and arrival is not None:
                earliest = arrival - mean
                entry["earliest"] = earliest if entry["earliest"] is None else min(entry["earliest"], earliest)
        entry["ports"] += 1
        entry["resets"] = entry["resets"] and port in resets
        setup, hold = number(row["slack_max_ps"]), number(row["slack_min_ps"])
        if setup is not None:
            entry["setup"] = setup if entry["setup"] is None else min(entry["setup"], setup)
        if hold is not None:
            entry["hold"] = hold if entry["hold"] is None else min(entry["hold"], hold)
    for row in read_table(session / "port_paths.tsv"):
        key = (row["copy"], group_of(row["port"]))
        if key not in groups:
            sys.exit(f"flat_report: FAIL, {row['copy']}/{row['port']} has paths in port_paths.tsv but no row in ports.tsv")
        entry = groups[key]
        entry["clocked"] = True
        clock = row["clock"]
        if entry["clock"] not in (None, clock):
            entry["problems"].append(f"paths on both {entry['clock']} and {clock}")
            continue
        entry["clock"] = clock
        mean = clock_means.get((row["copy"], clock))
        arrival, required = number(row["arrival_ps"]), number(row["required_ps"])
        if mean is None or clock not in PERIODS[mode] or arrival is None or required is None:
            entry["problems"].append(f"no {clock} arrival at the copy's registers, or no figures for {row['port']}")
            continue
        if row["direction"] == "input":
            used = arrival - mean
        else:
            used = mean + PERIODS[mode][clock] - SETUP_UNCERTAINTY - required
        entry["used"] = used if entry["used"] is None else max(entry["used"], used)
    return groups


def judge(entry, period):
    """Verdict of one copy's port group against its budget: pass, fail or not judged, with the reason."""
    if entry["problems"]:
        return "fail", "use not computed: " + "; ".join(entry["problems"])
    if not entry["clocked"]:
        if entry["setup"] is None:
            return "not judged", "no timed setup path"
        if entry["resets"]:
            return "not judged", "reset inputs, bounded by a max delay of their own and not by a share"
        return "fail", "timed, but on no path that one clock launches and captures"
    if entry["budget"] is None:
        return "fail", "no budget in the partition's configuration"
    left = entry["budget"] / 100 * period - entry["used"]
    return ("pass", "") if left >= 0 else ("fail", f"{-left:.1f} ps over")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the flat run's folder, with one MODE_CORNER folder a session")
    parser.add_argument("--limits", required=True, help="the partition's sign-off configuration, for its port budgets")
    parser.add_argument("--sessions", nargs="+", default=JUDGED, help="sessions that must be there and are judged")
    parser.add_argument("--paths", type=int, default=5, help="crossing paths listed per side")
    parser.add_argument("--failing", type=int, default=30, help="failing ends listed at most")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if some judged slack is negative")
    parser.add_argument("--out", help="where the report goes; FOLDER/report.rst by default")
    parser.add_argument("--judge", nargs="+", default=[], metavar="COPY",
                        help="partition copies whose port groups are judged against their budgets")
    parser.add_argument("--expect-over", nargs="+", default=None, metavar="MODE:COPY:GROUP",
                        help="pass only if exactly these groups exceed their budgets and nothing else fails")
    parser.add_argument("--expect-under", nargs="+", default=None, metavar="MODE:COPY:GROUP",
                        help="pass only if exactly these groups arrive before their least budget and nothing else fails")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    config = tomllib.loads(pathlib.Path(args.limits).read_text())
    PERIODS.update(clock_periods(args.limits))
    print("flat_report: periods " + ", ".join(f"{mode} {clock} {period:g} ps" for mode, clocks in PERIODS.items()
                                             for clock, period in clocks.items()))
    missing = [name for name in args.sessions if not (folder / name / "summary.tsv").is_file()]
    if missing:
        sys.exit(f"flat_report: FAIL, no session {', '.join(missing)} in {folder}")
    lines = [f"Flat timing of {folder.name}", "=" * (15 + len(folder.name)), ""]
    failures = []

    # Judge setup at the slow corner, hold at the slow and fast ones
    rows = []
    for name in args.sessions:
        mode, corner = name.split("_")
        summary = {row["side"]: row for row in read_table(folder / name / "summary.tsv")}
        setup = summary["max"] if corner == "slow" else None
        hold = summary["min"]
        for side, row in (("setup", setup), ("hold", hold)):
            if row is not None and float(row["wns_ps"]) < 0:
                failures.append(f"{side} {mode} {corner}: worst {row['wns_ps']} ps over {row['failing']} ends")
        rows.append([mode, corner] + ([setup["wns_ps"], setup["tns_ps"], setup["failing"]] if setup else ["-"] * 3)
                    + [hold["wns_ps"], hold["tns_ps"], hold["failing"]])
    lines += ["Slack", "-----", ""]
    lines += table(["Mode", "Corner", "Setup WNS (ps)", "Setup TNS (ps)", "Failing", "Hold WNS (ps)", "Hold TNS (ps)",
                    "Failing"], rows)

    # List the failing ends of the judged checks
    rows = []
    for name in args.sessions:
        mode, corner = name.split("_")
        failing = folder / name / "failing.tsv"
        if failing.is_file():
            rows += [[mode, corner, "setup" if row["side"] == "max" else "hold", row["slack_ps"], row["startpoint"],
                      row["endpoint"]] for row in read_table(failing) if row["side"] == "min" or corner == "slow"]
    if rows:
        lines += ["Failing ends", "------------", ""]
        lines += table(["Mode", "Corner", "Check", "Slack (ps)", "Startpoint", "Endpoint"], rows[:args.failing])
        if len(rows) > args.failing:
            lines += [f"and {len(rows) - args.failing} more.", ""]

    # List the worst paths that cross a partition boundary
    rows = []
    for name in args.sessions:
        mode, corner = name.split("_")
        crossing = read_table(folder / name / "crossing.tsv")
        for side in ("max", "min") if corner == "slow" else ("min",):
            for row in [row for row in crossing if row["side"] == side][:args.paths]:
                rows.append([mode, corner, "setup" if side == "max" else "hold", row["slack_ps"], row["startpoint"],
                             row["endpoint"]])
    lines += ["Paths across a partition boundary", "---------------------------------", ""]
    lines += table(["Mode", "Corner", "Check", "Slack (ps)", "Startpoint", "Endpoint"], rows)

    # Sum up each port group's slack and the time it uses outside the partition, and judge the use against the
    # budget for the copies named
    over = []
    under = []
    for mode in sorted({name.split("_")[0] for name in args.sessions}):
        slow = folder / f"{mode}_slow"
        if not (slow / "ports.tsv").is_file():
            if args.judge:
                failures.append(f"budgets {mode}: no {slow.name} session to judge")
            continue
        groups = port_groups(slow, mode, config)
        fast = port_groups(folder / f"{mode}_fast", mode, config) if (folder / f"{mode}_fast" / "ports.tsv").is_file() else {}
        rows = []
        notes = []
        counts = collections.Counter()
        for (copy, group), entry in sorted(groups.items()):
            clock = entry["clock"] or clock_of(group)
            period = PERIODS[mode][clock]
            used = entry["used"]
            fast_hold = fast.get((copy, group), {}).get("hold")
            verdict, reason, left = "-", "", None
            if copy in args.judge:
                verdict, reason = judge(entry, period)
                counts[verdict] += 1
                if entry["budget"] is not None and used is not None:
                    left = entry["budget"] / 100 * period - used
                if verdict == "fail" and left is not None and left < 0:
                    over.append(f"{mode}:{copy}:{group}")
                    failures.append(f"over budget {mode} {copy} {group}: {100 * used / period:.1f}% of the period "
                                    f"against {entry['budget']:g}%, {reason}")
                elif verdict == "fail":
                    failures.append(f"budget {mode} {copy} {group}: {reason}")
                if reason and verdict != "fail":
                    notes.append(f"{copy} {group}: {reason}.")
                if entry["least"] > 0:
                    need = entry["least"] / 100 * period
                    for corner, found in (("slow", entry["earliest"]), ("fast", fast.get((copy, group), {}).get("earliest"))):
                        if found is None:
                            failures.append(f"least budget {mode} {copy} {group}: no earliest arrival at {corner}")
                        elif found < need:
                            under.append(f"{mode}:{copy}:{group}")
                            failures.append(f"under the least budget {mode} {copy} {group}: earliest {found:.1f} ps "
                                            f"after the mean clock at {corner}, against {entry['least']:g}% "
                                            f"({need:.1f} ps)")
            fast_earliest = fast.get((copy, group), {}).get("earliest")
            rows.append([copy, group, entry["direction"], entry["ports"], fmt(entry["setup"]), fmt(entry["hold"]),
                         fmt(fast_hold), fmt(used), "-" if used is None else f"{100 * used / period:.1f}",
                         "-" if entry["budget"] is None else f"{entry['budget']:g}", fmt(left),
                         fmt(fast_earliest) if entry["direction"] == "input" else "-",
                         f"{entry['least']:g}" if entry["direction"] == "input" else "-", verdict])
        missing = [copy for copy in args.judge if copy not in {copy for copy, _ in groups}]
        for copy in missing:
            failures.append(f"budgets {mode}: no ports of {copy} in {slow.name}")
        title = f"Partition ports, {mode} mode"
        lines += [title, "-" * len(title), ""]
        lines += table(["Copy", "Group", "Direction", "Ports", "Setup SS (ps)", "Hold SS (ps)", "Hold FF (ps)",
                        "Used outside (ps)", "Used (%)", "Budget (%)", "Left (ps)", "Earliest FF (ps)", "Least (%)",
                        "Verdict"], rows)
        if args.judge:
            summary = (f"Budgets in {mode} mode: {counts['pass']} groups within, {counts['fail']} failed, "
                       f"{counts['not judged']} not judged.")
            lines += [summary, ""] + [f"* {note}" for note in notes] + ([""] if notes else [])
            print(f"flat_report: {summary}")

    report = "\n".join(lines)
    out = pathlib.Path(args.out) if args.out else folder / "report.rst"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(report + "\n")
    print(report)
    print(f"flat_report: written to {out}")
    for failure in failures:
        print(f"flat_report: {failure}")
    if args.expect_fail:
        print(f"flat_report: {'negative slack found, as expected' if failures else 'no negative slack, so the check is broken'}")
        sys.exit(0 if failures else 1)
    if args.expect_under is not None:
        others = len(failures) - len(under)
        if sorted(set(under)) == sorted(args.expect_under) and not others:
            print(f"flat_report: exactly {', '.join(sorted(set(under)))} under the least budget, as expected")
            sys.exit(0)
        print(f"flat_report: expected {', '.join(sorted(args.expect_under))} under the least budget, found "
              f"{', '.join(sorted(set(under))) or 'none'} and {others} other failures, so the check is broken")
        sys.exit(1)
    if args.expect_over is not None:
        others = len(failures) - len(over)
        if sorted(over) == sorted(args.expect_over) and not others:
            print(f"flat_report: exactly {', '.join(sorted(over))} over budget, as expected")
            sys.exit(0)
        print(f"flat_report: expected {', '.join(sorted(args.expect_over))} over budget, found "
              f"{', '.join(sorted(over)) or 'none'} and {others} other failures, so the check is broken")
        sys.exit(1)
    print(f"flat_report: {'FAIL, ' + str(len(failures)) + ' failures' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
