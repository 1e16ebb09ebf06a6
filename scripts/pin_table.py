#!/usr/bin/env python3
"""Pin table of a placed DEF (edge, layer and span of each bus), as reStructuredText rows"""
import re
import sys
from collections import OrderedDict


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py DEF")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        sys.exit("no PINS section")

    buses = OrderedDict()
    for block in pins.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        layer = re.search(r"LAYER (\w+)", block).group(1)
        x, y = (int(value) for value in re.search(r"PLACED \( (-?\d+) (-?\d+) \)", block).groups())
        if x <= die[0] + 1000:
            edge, along = "west", y
        elif x >= die[2] - 1000:
            edge, along = "east", y
        elif y <= die[1] + 1000:
            edge, along = "south", x
        else:
            edge, along = "north", x
        bus = re.sub(r"\[\d+\]$", "", name)
        entry = buses.setdefault(bus, {"direction": direction, "layer": set(), "edge": set(), "along": [], "count": 0})
        entry["layer"].add(layer)
        entry["edge"].add(edge)
        entry["along"].append(along / units)
        entry["count"] += 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Port")
    print("     - Bits")
    print("     - Direction")
    print("     - Edge")
    print("     - Layer")
    print("     - From (um)")
    print("     - To (um)")
    for bus, entry in buses.items():
        print(f"   * - ``{bus}``")
        print(f"     - {entry['count']}")
        print(f"     - {entry['direction'].lower()}")
        print(f"     - {', '.join(sorted(entry['edge']))}")
        print(f"     - {', '.join(sorted(entry['layer']))}")
        print(f"     - {min(entry['along']):.3f}")
        print(f"     - {max(entry['along']):.3f}")


if __name__ == "__main__":
    main()
