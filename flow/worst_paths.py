#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Table of the worst setup and hold paths of sign-off's timing reports
# ============================================================================
"""Write the worst setup paths at SS and hold paths at FF of each mode.

With --every-corner, both checks of each mode at SS, TT and FF.

Reads MODE/CORNER/setup.rpt and hold.rpt under a sign-off timing folder and
prints start point, end point and slack in ps of the worst paths of each
report, over all of its path groups. Fails when a report is missing or a path has no slack line.
"""

import re
import sys
from pathlib import Path

COUNT = 5
REPORTS = [("func", "SS", "setup"), ("func", "FF", "hold"),
           ("shift", "SS", "setup"), ("shift", "FF", "hold")]


def paths(report):
    """Return (start, end, slack in ps) for every path of a report."""
    found = []
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start, end = line.split()[1], None
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        else:
            match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None or end is None:
                    sys.exit(f"worst_paths: slack without a path in {report}")
                found.append((start, end, float(match.group(1)) * 1000.0))
                start = end = None
    if start is not None:
        sys.exit(f"worst_paths: path without a slack line in {report}")
    return found


def main():
    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] != "--every-corner"):
        sys.exit("usage: worst_paths.py SIGNOFF_TIMING_DIR [--every-corner]")
    root = Path(sys.argv[1])
    reports = REPORTS
    if len(sys.argv) == 3:
        reports = [(mode, corner, check) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")
                   for check in ("setup", "hold")]
    for mode, corner, check in reports:
        report = root / mode / corner / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"worst_paths: missing {report}")
        found = paths(report)
        if len(found) < COUNT:
            sys.exit(f"worst_paths: {report} holds {len(found)} paths, not {COUNT}")
        print(f"{mode} {check} at {corner}")
        for start, end, slack in sorted(found, key=lambda path: path[2])[:COUNT]:
            print(f"  {slack:9.1f}  {start}")
            print(f"  {'':9s}  -> {end}")
        print()


if __name__ == "__main__":
    main()
