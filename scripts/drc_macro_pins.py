#!/usr/bin/env python3
"""Markers of one DRC rule at the top, each on an M4 pin of a kit macro inside a slice"""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Component placements of a DEF: name -> (master, x, y, orient), in microns
def read_def(path, masters):
    lines = read_lines(path)
    units = None
    die = None
    placed = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        match = pattern.match(line)
        if match and match.group(2) in masters:
            placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    scale = 1.0 / units
    size = ((die[2] - die[0]) * scale, (die[3] - die[1]) * scale)
    return size, {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in placed.items()}


# M4 pin rectangles and size of one LEF macro
def read_lef(path, macro):
    lines = read_lines(path)
    size = None
    rects = []
    inside = False
    layer = None
    in_pin = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            in_pin = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_pin and layer == "M4":
            rects.append(tuple(float(value) for value in words[1:5]))
    if size is None or not rects:
        fail(f"{path} gives no size or no M4 pin for {macro}")
    return size, rects


# A box in a placed cell's frame, moved to its parent's frame (DEF orientations)
def place(box, size, x, y, orient):
    x1, y1, x2, y2 = box
    width, height = size
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    else:
        fail(f"orientation {orient} is not handled")
    return (corners[0] + x, corners[1] + y, corners[2] + x, corners[3] + y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-master", default="voq_slice")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of each kit macro, named MASTER.lef")
    arguments = parser.parse_args()

    macros = {}
    for path in arguments.lef:
        master = re.sub(r"\.lef$", "", path.split("/")[-1])
        macros[master] = read_lef(path, master)

    _, slices = read_def(arguments.top_def, {arguments.slice_master})
    slice_size, rams = read_def(arguments.slice_def, set(macros))
    if not slices or not rams:
        fail("no slice in the top DEF or no kit macro in the slice DEF")

    pins = []
    for slice_name, (_, slice_x, slice_y, slice_orient) in slices.items():
        for ram_name, (master, ram_x, ram_y, ram_orient) in rams.items():
            size, rects = macros[master]
            for rect in rects:
                inner = place(rect, size, ram_x, ram_y, ram_orient)
                pins.append((place(inner, slice_size, slice_x, slice_y, slice_orient), f"{slice_name}/{ram_name}"))

    # Pins binned by x so that each marker meets only its neighbours
    bins = {}
    for box, owner in pins:
        for column in range(int(box[0] // 10), int(box[2] // 10) + 1):
            bins.setdefault(column, []).append((box, owner))

    markers = 0
    off = []
    owners = set()
    tolerance = 0.0005
    for number, line in enumerate(read_lines(arguments.violations), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            fail(f"{arguments.violations}:{number} cannot be read: {line}")
        if words[0] != arguments.rule:
            continue
        try:
            x1, y1, x2, y2 = (float(value) for value in words[1:])
        except ValueError:
            fail(f"{arguments.violations}:{number} cannot be read: {line}")
        markers += 1
        found = None
        for box, owner in bins.get(int(min(x1, x2) // 10), []):
            if (box[0] - tolerance <= min(x1, x2) and max(x1, x2) <= box[2] + tolerance
                    and box[1] - tolerance <= min(y1, y2) and max(y1, y2) <= box[3] + tolerance):
                found = owner
                break
        if found is None:
            off.append(line)
        else:
            owners.add(found)

    if markers == 0:
        fail(f"no {arguments.rule} marker in {arguments.violations}")
    for line in off[:20]:
        print(f"off every macro pin: {line}")
    verdict = "FAIL" if off else "pass"
    print(f"{verdict}  {arguments.rule}: {markers - len(off)} of {markers} markers on M4 pins of "
          f"{len(owners)} kit macros inside the slices, {len(off)} elsewhere")
    sys.exit(1 if off else 0)


if __name__ == "__main__":
    main()
