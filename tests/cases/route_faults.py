#!/usr/bin/env python3
"""Wiring faults for the routed top check."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import PLATFORM, ROOT, box_of, read_lef  # noqa: E402
from check_top_floorplan import LEFS, place_box, read_pins  # noqa: E402
from check_top_route import read_components  # noqa: E402


def add_route(text, net_pattern, route):
    """Append a route to the first unrouted net whose statement matches, and return the text and the net."""
    section = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", section.group(0), re.M):
        plain = match.group(0).replace("\\", "")
        if "ROUTED" in plain or "USE POWER" in plain or not re.search(net_pattern, plain):
            continue
        start = section.start() + match.end() - 1
        return text[:start] + f"\n      + ROUTED {route} " + text[start:], match.group(1)
    sys.exit(f"route_faults: no unrouted net matches {net_pattern}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sensor_lef = ROOT / "views" / "pvt_sensor.lef"
    masters, _ = read_lef([PLATFORM / "lef" / name for name in LEFS] + [sensor_lef, args.partition_lef])
    components = read_components(text, units)
    sensor = next(box_of(place, orient, masters[master].size) for master, place, orient in components.values()
                  if master == "pvt_sensor")

    def dbu(value):
        return round(value * units)

    # Cross the sensor on M5 at its middle height
    middle_y = (sensor[1] + sensor[3]) / 2
    text, crossing = add_route(text, r"\( u_spine\S* ", f"M5 ( {dbu(sensor[0] - 2)} {dbu(middle_y)} ) ( {dbu(sensor[2] + 2)} * )")

    # Land on u_row2's first broadcast pin 12 nm above its track
    master, place, orient = components["u_row2"]
    pin, rect = next((pin, rect) for pin, rect in read_pins(args.partition_lef, master, "M4") if pin.startswith("bcast_"))
    box = place_box(rect, place, orient, masters[master].size)
    landing_x, landing_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 + 0.012
    start_x = landing_x + (3 if box[0] > sensor[0] else -3)
    text, landing = add_route(text, rf"\( u_row2 {re.escape(pin)} \)",
                              f"M4 ( {dbu(start_x)} {dbu(landing_y)} ) ( {dbu(landing_x)} * )")

    # Pass over the sensor on M7, as the broadcast may
    text, corridor = add_route(text, r"\( u_spine\S* ", f"M7 ( {dbu(sensor[0] + 5.008)} {dbu(sensor[1] - 2)} ) "
                                                       f"( * {dbu(sensor[3] + 2)} )")
    pathlib.Path(args.out).write_text(text)
    print(f"route_faults: {args.out} has {crossing} on M5 across the sensor, {landing} on {pin} of u_row2 12 nm off "
          f"its track, and {corridor} on M7 over the sensor")


if __name__ == "__main__":
    main()
