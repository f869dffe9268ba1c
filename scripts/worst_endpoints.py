#!/usr/bin/env python3
"""Five worst setup and hold endpoints of a sign-off run, read from its
timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt): slack in ps,
endpoint and startpoint, as literal blocks for a run record. A report that
is missing or holds no path stops the script.

usage: worst_endpoints.py SIGNOFF_FOLDER [LABEL]
"""
import re
import sys
from pathlib import Path

CASES = (("setup", "func", "SS"), ("hold", "func", "FF"), ("hold", "shift", "FF"), ("hold", "func", "SS"),
         ("hold", "shift", "SS"))


def paths(report):
    if not report.is_file():
        sys.exit(f"worst_endpoints: {report}: no such file")
    found = []
    start = end = None
    for line in report.read_text().splitlines():
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start = match.group(1)
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                sys.exit(f"worst_endpoints: {report}: a slack line without its start or end point")
            found.append((float(match.group(1)) * 1000, end, start))
            start = end = None
    if not found:
        sys.exit(f"worst_endpoints: {report}: no path")
    return found


def main():
    folder = Path(sys.argv[1])
    label = sys.argv[2] if len(sys.argv) > 2 else folder.name
    for check, mode, corner in CASES:
        rows = sorted(paths(folder / "timing" / mode / corner / f"{check}.rpt"))
        seen, worst = set(), []
        for slack, end, start in rows:
            if end not in seen:
                seen.add(end)
                worst.append((slack, end, start))
            if len(worst) == 5:
                break
        print(f"{label}, {check} at {corner} (``{mode}``)::\n")
        for slack, end, start in worst:
            print(f"    {slack:+6.1f}  {end}  from {start}")
        print()


if __name__ == "__main__":
    main()
