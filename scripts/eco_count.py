#!/usr/bin/env python3
"""Cells added, removed, resized and moved by an ECO, against the database it started from.

Usage: eco_count.py START.def ECO.def MAX_ADDED MAX_MOVED_PCT REPORT

Fill cells are left out on both sides, because the fill is placed anew after every route. Taps,
macros and every other instance count. The ECO passes when it adds at most MAX_ADDED cells and moves
at most MAX_MOVED_PCT percent of the start database's instances.
"""
import re
import sys

FILL = re.compile(r"^FILLER")


def components(path):
    """Instance name -> (master, status, x, y, orientation) from a DEF's COMPONENTS section."""
    result = {}
    with open(path) as text:
        inside = False
        pending = ""
        for line in text:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            entry = pending.strip()
            pending = ""
            match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                sys.exit(f"eco_count: {path}: unread component line: {entry}")
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if place:
                status, x, y, orientation = place.groups()
                result[name] = (master, status, int(x), int(y), orientation)
            else:
                result[name] = (master, "UNPLACED", 0, 0, "")
        if not inside:
            sys.exit(f"eco_count: {path} has no COMPONENTS section")
    return result


def main():
    start_path, eco_path, max_added, max_moved_pct, report_path = sys.argv[1:6]
    start = {name: entry for name, entry in components(start_path).items() if not FILL.match(entry[0])}
    eco = {name: entry for name, entry in components(eco_path).items() if not FILL.match(entry[0])}
    if not start or not eco:
        sys.exit("eco_count: a database without instances")

    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    kept = set(start) & set(eco)
    resized = sorted(name for name in kept if start[name][0] != eco[name][0])
    moved = sorted(name for name in kept if start[name][2:] != eco[name][2:])
    moved_pct = 100.0 * len(moved) / len(start)

    checks = [
        ("cells_added", len(added) <= int(max_added), f"{len(added)} cells added, limit {max_added}"),
        ("instances_moved", moved_pct <= float(max_moved_pct),
         f"{len(moved)} of {len(start)} instances moved ({moved_pct:.3f}%), limit {max_moved_pct}%"),
    ]
    with open(report_path, "w") as report:
        report.write(f"instances_start {len(start)}\n")
        report.write(f"instances_eco {len(eco)}\n")
        report.write(f"cells_added {len(added)}\n")
        report.write(f"cells_removed {len(removed)}\n")
        report.write(f"cells_resized {len(resized)}\n")
        report.write(f"instances_moved {len(moved)}\n")
        report.write(f"instances_moved_pct {moved_pct:.3f}\n")
        for name in added:
            report.write(f"added {name} {eco[name][0]}\n")
        for name in removed:
            report.write(f"removed {name} {start[name][0]}\n")
        for name in resized:
            report.write(f"resized {name} {start[name][0]} {eco[name][0]}\n")
        for name in moved:
            report.write(f"moved {name}\n")
    failed = 0
    for item, passed, text in checks:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
        failed += not passed
    print(f"eco_count: {len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
