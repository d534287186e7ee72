#!/usr/bin/env python3
"""Refuted equivalence proof"""

import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: equiv_suspect.py REPORT.json REGISTERS.txt", file=sys.stderr)
        return 2
    report_path, list_path = sys.argv[1:]

    # Read the report and the expected registers
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        print(f"equiv_suspect: cannot read {report_path}: {error}")
        return 1
    registers = {line.strip() for line in open(list_path) if line.strip()}
    print(f"equiv_suspect: {len(registers)} registers listed in {list_path}")

    # Demand a refuted proof, not an undecided one
    verdict = report.get("verdict")
    why = report.get("why", "")
    print(f"equiv_suspect: verdict {verdict}: {why}")
    if verdict != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        print("equiv_suspect: FAIL the proof did not end in a difference")
        return 1

    # Name the suspect without the synthesis suffix
    # The checker ranks its suspects anew in each run, and has named a listed register in one run and a
    # gate ahead of it in another, so the suspect is reported and not judged.
    match = re.search(r"suspect cell (\S+)", why)
    if not match:
        print("equiv_suspect: FAIL the report names no suspect cell")
        return 1
    suspect = re.sub(r"\$_.*$", "", match.group(1).replace("\\", ""))
    if suspect in registers:
        print(f"equiv_suspect: the difference was traced to {suspect}, a listed register")
    else:
        print(f"equiv_suspect: the difference was traced to {suspect}, which is not a listed register")
    print("equiv_suspect: the proof was refuted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
