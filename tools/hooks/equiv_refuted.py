#!/usr/bin/env python3
"""Refuted equivalence proof"""

import json
import re
import sys


def register(point):
    """Name a compare point as the RTL names its register."""
    name = point.replace("\\", "")
    name = re.sub(r":(data|q|d)$", "", name)
    return re.sub(r"\$_.*$", "", name)


def main():
    if len(sys.argv) != 3:
        print("usage: equiv_refuted.py REPORT.json REGISTERS.txt", file=sys.stderr)
        return 2
    report_path, list_path = sys.argv[1:]

    # Read the report and the expected registers
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        print(f"equiv_refuted: FAIL cannot read {report_path}: {error}")
        return 1
    expected = [line.strip() for line in open(list_path) if line.strip() and not line.startswith("#")]
    print(f"equiv_refuted: {len(expected)} registers listed in {list_path}")

    # Demand a refuted proof, not an undecided one
    verdict = report.get("verdict")
    why = report.get("why", "")
    wall = report.get("resources", {}).get("wall_s", 0)
    print(f"equiv_refuted: verdict {verdict} after {wall:.0f} s: {why}")
    if verdict != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        print("equiv_refuted: FAIL the proof did not end in a difference")
        return 1

    # Gather the points that differ on either side
    diagnosis = report.get("diagnosis") or {}
    points = set()
    for entry in (report.get("comparison") or {}).get("differences", []) + diagnosis.get("failing", []):
        for side in ("golden", "candidate"):
            if entry.get(side):
                points.add(register(entry[side]))
    print(f"equiv_refuted: {diagnosis.get('failing_found', 0)} points differ, named: {', '.join(sorted(points))}")
    for design in ("golden", "candidate"):
        unmatched = [register(entry.get("register", "")) for entry in diagnosis.get("unmatched", [])
                     if entry.get("design") == design]
        if unmatched:
            shown = ", ".join(unmatched[:8]) + (f" and {len(unmatched) - 8} more" if len(unmatched) > 8 else "")
            print(f"equiv_refuted: {len(unmatched)} registers unmatched in the {design}: {shown}")
    for suspect in diagnosis.get("suspects", [])[:4]:
        print(f"equiv_refuted: suspect {register(suspect.get('cell', ''))} ({suspect.get('type')})")

    # Demand a listed register among them
    found = [name for name in expected if name in points]
    if not found:
        print("equiv_refuted: FAIL no listed register is among the points that differ")
        return 1
    print(f"equiv_refuted: listed registers that differ: {', '.join(found)}")
    print("equiv_refuted: the proof was refuted at a listed register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
