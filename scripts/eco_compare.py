#!/usr/bin/env python3
"""Before-and-after table of the parity ECO from the sign-off runs and flat timing of both designs."""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FLAT = re.compile(
    r"^(pass|FAIL)\s+flat (\w+) (\w+)\s+setup wns (-?[\d.]+) ps tns (-?[\d.]+) ps\s+hold wns (-?[\d.]+) ps tns (-?[\d.]+) ps"
)


def fail(message):
    sys.exit(f"eco_compare: {message}")


def load_run(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"no sign-off report in {folder}")
    report = json.loads(path.read_text())
    return {"folder": Path(folder), "report": report, "figures": report["figures"], "checks": report["checks"]}


def figure(run, name):
    if name not in run["figures"]:
        fail(f"{run['folder']} has no figure {name}")
    return run["figures"][name]


def total_negative(run, mode, corner):
    """Setup and hold TNS in ps from the endpoint slacks that sign-off's timing run lists"""
    path = run["folder"] / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"no endpoint list {path}")
    sums = {"max": 0.0, "min": 0.0}
    count = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 5 or fields[1] not in sums:
            fail(f"unreadable slack line in {path}: {line[:80]}")
        try:
            value = float(fields[4])
        except ValueError:
            fail(f"unreadable slack value in {path}: {line[:80]}")
        sums[fields[1]] += min(value, 0.0)
        count += 1
    if count == 0:
        fail(f"no endpoint slack in {path}")
    return sums["max"] * 1000.0, sums["min"] * 1000.0


def status(run, check):
    if check not in run["checks"]:
        fail(f"{run['folder']} has no check {check}")
    return run["checks"][check]["status"]


def read_flat(folder):
    rows = {}
    for path in sorted(Path(folder).glob("summary_*.txt")):
        for line in path.read_text().splitlines():
            match = FLAT.match(line)
            if not match:
                fail(f"unreadable flat timing summary {path}: {line[:80]}")
            verdict, mode, corner, setup, setup_tns, hold, hold_tns = match.groups()
            rows[(mode, corner)] = (verdict, float(setup), float(setup_tns), float(hold), float(hold_tns))
    if not rows:
        fail(f"no flat timing summary in {folder}")
    return rows


def read_count(path):
    text = Path(path).read_text()
    values = {}
    for key in ("frozen instances", "added", "removed", "resized", "moved"):
        match = re.search(rf"^{key} (\d+)$", text, re.M)
        if not match:
            fail(f"{path} has no line '{key}'")
        values[key] = int(match.group(1))
    return values


def ps(value_ns):
    return f"{value_ns * 1000.0:+.1f}"


def table(title, rows):
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [("Figure", "Frozen", "ECO")] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def level_rows(frozen, eco, changes, frozen_instances):
    rows = [
        ("placed instances", f"{figure(frozen, 'placed_cells'):,}", f"{figure(eco, 'placed_cells'):,}"),
        ("logic cells", f"{figure(frozen, 'logic_cells'):,}", f"{figure(eco, 'logic_cells'):,}"),
        ("instances changed (added, removed, resized, moved)", "(start)",
         f"{sum(changes):,} ({changes[0]}, {changes[1]}, {changes[2]}, {changes[3]}), "
         f"{100.0 * sum(changes) / frozen_instances:.2f}% of {frozen_instances:,}"),
    ]
    for mode in MODES:
        for corner in CORNERS:
            before = total_negative(frozen, mode, corner)
            after = total_negative(eco, mode, corner)
            rows.append((f"setup slack {mode} {corner} (ps), TNS",
                         f"{ps(figure(frozen, f'setup_slack_{mode}_{corner}_ns'))}, {before[0]:.1f}",
                         f"{ps(figure(eco, f'setup_slack_{mode}_{corner}_ns'))}, {after[0]:.1f}"))
            rows.append((f"hold slack {mode} {corner} (ps), TNS",
                         f"{ps(figure(frozen, f'hold_slack_{mode}_{corner}_ns'))}, {before[1]:.1f}",
                         f"{ps(figure(eco, f'hold_slack_{mode}_{corner}_ns'))}, {after[1]:.1f}"))
    rows += [
        ("power (mW)", f"{figure(frozen, 'power_mw'):.1f}", f"{figure(eco, 'power_mw'):.1f}"),
        ("static IR drop (%)", f"{figure(frozen, 'ir_drop_pct'):.2f}", f"{figure(eco, 'ir_drop_pct'):.2f}"),
        ("wire length (um)", f"{figure(frozen, 'wire_length_um'):,.0f}", f"{figure(eco, 'wire_length_um'):,.0f}"),
        ("DRC markers beyond the stock block's", f"{figure(frozen, 'drc_violations')} (check {status(frozen, 'drc')})",
         f"{figure(eco, 'drc_violations')} (check {status(eco, 'drc')})"),
        ("LVS", status(frozen, "lvs"), status(eco, "lvs")),
        ("sign-off verdict", frozen["report"]["verdict"], eco["report"]["verdict"]),
    ]
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", nargs=2, metavar=("FROZEN", "ECO"), required=True, help="sign-off run folders")
    parser.add_argument("--top", nargs=2, metavar=("FROZEN", "ECO"), required=True, help="sign-off run folders")
    parser.add_argument("--flat", nargs=2, metavar=("FROZEN", "ECO"), required=True, help="flat timing folders")
    parser.add_argument("--count", required=True, help="the ECO's instance count report")
    parser.add_argument("--run", required=True, help="name of the run, for the title line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slice_frozen, slice_eco = (load_run(folder) for folder in args.slice)
    top_frozen, top_eco = (load_run(folder) for folder in args.top)
    count = read_count(args.count)
    slice_changes = (count["added"], count["removed"], count["resized"], count["moved"])
    top_changes = tuple(figure(top_eco, name) for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved"))

    lines = [f"..  Generated by scripts/eco_compare.py from the sign-off and flat timing results of {args.run}.", "",
             "Parity ECO, before and after", "============================", ""]
    lines += table("voq_slice", level_rows(slice_frozen, slice_eco, slice_changes, count["frozen instances"]))
    lines += table("voq_top", level_rows(top_frozen, top_eco, top_changes, figure(top_frozen, "placed_cells")))

    flat_frozen, flat_eco = (read_flat(folder) for folder in args.flat)
    rows = []
    for key in sorted(flat_frozen):
        if key not in flat_eco:
            fail(f"flat timing of the ECO'd layouts has no {key[0]} {key[1]} summary")
        before, after = flat_frozen[key], flat_eco[key]
        rows.append((f"flat {key[0]} {key[1]}: setup WNS, TNS; hold WNS, TNS (ps)",
                     f"{before[1]:+.1f}, {before[2]:.1f}; {before[3]:+.1f}, {before[4]:.1f} ({before[0]})",
                     f"{after[1]:+.1f}, {after[2]:.1f}; {after[3]:+.1f}, {after[4]:.1f} ({after[0]})"))
    lines += table("Flat timing across both levels", rows)
    Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
