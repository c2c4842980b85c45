#!/usr/bin/env python3
"""Frozen-table exceptions of a spare base stage."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] except list of a level's spare base from its "
                                                 "stage log: the released cells that the REVISION patch removed and "
                                                 "the spare flip-flops that join the clock tree.")
    parser.add_argument("--log", required=True, help="the spare base stage's log")
    parser.add_argument("--out", required=True, help="TOML file to write")
    parser.add_argument("--check", action="store_true", help="fail if the file differs from what the log gives")
    args = parser.parse_args()

    # Read the removed cells and the clocked spares
    text = pathlib.Path(args.log).read_text()
    removed = re.findall(r"^eco: removing (\S+) \(", text, flags=re.M)
    summary = re.search(r"^eco: \d+ pins moved to new logic, \d+ cells added, (\d+) cells removed", text, flags=re.M)
    if not summary:
        sys.exit(f"spare_except: no patch summary in {args.log}")
    if int(summary.group(1)) != len(removed):
        sys.exit(f"spare_except: the log lists {len(removed)} removed cells and its summary {summary.group(1)}")
    flops = re.findall(r"^spares: (\S+) clocked from \S+", text, flags=re.M)
    if not flops:
        sys.exit(f"spare_except: no clocked spare flip-flop in {args.log}")
    islands = re.search(r"^spares: \d+ cells in (\d+) islands", text, flags=re.M)
    if not islands or len(set(flops)) != int(islands.group(1)) + 2:
        sys.exit(f"spare_except: {len(set(flops))} clocked spare flip-flops, expected one an island and two ring "
                 "flip-flops")

    # Write the table
    lines = [
        "# Released cells that the spare base's REVISION patch removes, and the spare flip-flops that its clock trees",
        "# gain. Written by scripts/spare_except.py from the spare base stage's log, so the list only changes with",
        "# the patch and the island plan.",
        "[frozen]",
        "except = [",
    ]
    lines += [f'    "{name}",' for name in sorted(set(removed))]
    lines += [f'    "{name}",' for name in sorted(set(flops))]
    lines += [
        "]",
        'reason = "the patch replaces the read logic of the REVISION register, whose released cells are left driving '
        'nothing and are removed, and each island\'s spare flip-flop and the ring island\'s two are clocked from a '
        'leaf of their domain\'s tree, so that a fix can use them without a change of the base layers"',
    ]
    content = "\n".join(lines) + "\n"
    out = pathlib.Path(args.out)
    if args.check:
        if not out.is_file() or out.read_text() != content:
            sys.exit(f"spare_except: {out} does not list what {args.log} gives")
        print(f"spare_except: {out} lists {len(set(removed))} removed cells and {len(set(flops))} spare flip-flops")
        return
    out.write_text(content)
    print(f"spare_except: {len(set(removed))} removed cells and {len(set(flops))} spare flip-flops written to {out}")


if __name__ == "__main__":
    main()
