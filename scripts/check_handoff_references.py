#!/usr/bin/env python3
"""Hand-off reference pins against the sign-off run's"""

import argparse
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]")


def fail(message):
    print(f"check_handoff_references: FAIL: {message}")
    sys.exit(1)


def sdc_references(path):
    """Reference pin of every port delay, by clock"""
    found = {}
    delays = 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not DELAY.match(line):
            continue
        delays += 1
        clock = CLOCK.search(line)
        if not clock:
            fail(f"{path}:{number}: a port delay without a clock: {line}")
        reference = REFERENCE.search(line)
        if not reference:
            continue
        found.setdefault(clock.group(1), set()).add(reference.group(1))
    if not delays:
        fail(f"{path}: no port delay")
    return found, delays


def signoff_references(path):
    """Reference pin that the sign-off run chose for each clock"""
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "reference":
            continue
        if len(fields) < 3:
            fail(f"{path}:{number}: unreadable reference row: {line}")
        found[fields[1]] = fields[2]
    if not found:
        fail(f"{path}: no reference row")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="hand-off constraints of one mode")
    parser.add_argument("--facts", required=True, help="the sign-off run's timing facts of that mode at the slow corner")
    parser.add_argument("--other", action="append", default=[], metavar="CORNER=FACTS",
                        help="another corner's facts, whose choice is printed only")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    args = parser.parse_args()

    print(f"check_handoff_references: reading {args.sdc} and {args.facts}")
    written, delays = sdc_references(args.sdc)
    chosen = signoff_references(args.facts)
    print(f"check_handoff_references: {delays} port delays, references for {', '.join(sorted(written))}")

    # Compare each clock's reference pins
    errors = []
    for clock, pins in sorted(written.items()):
        if clock not in chosen:
            errors.append(f"{clock}: the sign-off run chose no reference")
            continue
        if pins != {chosen[clock]}:
            errors.append(f"{clock}: hand-off {', '.join(sorted(pins))}, sign-off {chosen[clock]}")
        else:
            print(f"check_handoff_references: {clock} {chosen[clock]}, as the sign-off run")
    for clock in sorted(set(chosen) - set(written)):
        errors.append(f"{clock}: the sign-off run chose {chosen[clock]}, the hand-off has no port delay against it")

    # Print the other corners' choices
    for item in args.other:
        corner, _, path = item.partition("=")
        for clock, pin in sorted(signoff_references(path).items()):
            same = "the same" if chosen.get(clock) == pin else "another register"
            print(f"check_handoff_references: note: at {corner} the sign-off run chose {pin} for {clock}, {same}")

    for error in errors:
        print(f"check_handoff_references: {error}")
    if args.expect_fail:
        if errors:
            print("check_handoff_references: failed as expected")
            return 0
        fail("the bad case passed")
    if errors:
        fail(f"{len(errors)} clocks differ")
    print("check_handoff_references: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
