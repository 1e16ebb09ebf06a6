#!/usr/bin/env python3
"""Instances that an ECO added, removed, resized or moved against the frozen layout, from two DEFs."""

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")


def statements(lines, section):
    """Statements of one DEF section, each as a list of words"""
    inside = False
    words = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        words.extend(stripped.split())
        if stripped.endswith(";"):
            if words and words[0] == "-":
                yield words
            words = []


def read_def(path):
    with open(path) as file:
        lines = file.readlines()
    layout = {"die": None, "components": {}, "pins": {}, "nets": {}}
    for line in lines:
        if line.startswith("DIEAREA"):
            layout["die"] = line.split(";")[0].split()[1:]
            break
    for words in statements(lines, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                place = (words[index + 2], words[index + 3], words[index + 5])
        layout["components"][name] = (master, place)
    for words in statements(lines, "PINS"):
        layout["pins"][words[1]] = " ".join(words[2:])
    for words in statements(lines, "NETS"):
        layout["nets"][words[1]] = " ".join(words[2:])
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="DEF of the frozen layout")
    parser.add_argument("changed", help="DEF of the layout after the ECO")
    parser.add_argument("--limit", type=float, default=3.0, help="share of the frozen instances, in percent, that fails")
    args = parser.parse_args()

    frozen = read_def(args.frozen)
    changed = read_def(args.changed)
    faults = []

    # Outline, ports and macros stay where they are
    if frozen["die"] != changed["die"]:
        faults.append(f"die area {' '.join(changed['die'])} differs from {' '.join(frozen['die'])}")
    for name, text in frozen["pins"].items():
        if changed["pins"].get(name) != text:
            faults.append(f"port {name} changed")
    for name in changed["pins"]:
        if name not in frozen["pins"]:
            faults.append(f"port {name} added")

    # Fill is left out of both sides, because it is placed again after every ECO.
    before = {name: entry for name, entry in frozen["components"].items() if not FILL.match(entry[0])}
    after = {name: entry for name, entry in changed["components"].items() if not FILL.match(entry[0])}
    macros = {name for name, (master, _) in before.items() if master.startswith("fake")}
    for name in sorted(macros):
        if after.get(name) != before[name]:
            faults.append(f"macro {name} moved or changed")

    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    resized = [name for name in before if name in after and after[name][0] != before[name][0]]
    moved = [name for name in before if name in after and after[name][0] == before[name][0] and after[name][1] != before[name][1]]
    total = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * total / len(before)

    rewired = sum(1 for name, text in frozen["nets"].items() if name in changed["nets"] and changed["nets"][name] != text)

    print(f"frozen instances {len(before)}")
    print(f"added {len(added)}")
    print(f"removed {len(removed)}")
    print(f"resized {len(resized)}")
    print(f"moved {len(moved)}")
    print(f"changed {total} ({share:.2f}% of the frozen instances, limit {args.limit:g}%)")
    print(f"nets with other wires {rewired}")
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in sorted(names)[:20]:
            print(f"  {kind} {name}")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if share >= args.limit:
        faults.append("share")
        print(f"FAIL {share:.2f}% of the instances changed, {args.limit:g}% or more is refused")
    if faults:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
