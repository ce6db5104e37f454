#!/usr/bin/env python3
"""Write the flow's figures at each stage of both levels as a reStructuredText table.

usage: stage_table.py COMMIT OUTPUT
"""
import re
import sys
from pathlib import Path

LEVELS = [("dta_slice", Path("build/dta_slice/logs")), ("dta", Path("build/dta/logs"))]
FIGURES = {
    "wns": re.compile(r"^worst slack max (\S+)"),
    "tns": re.compile(r"^tns max (\S+)"),
    "hold": re.compile(r"^worst slack min (\S+)"),
    "area": re.compile(r"^Design area (\d+) um\^2 (\d+)% utilization"),
    "overflow": re.compile(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)"),
    "violations": re.compile(r"Number of violations = (\d+)"),
}


def last(lines, name):
    value = None
    for line in lines:
        match = FIGURES[name].search(line)
        if match:
            value = match.groups()
    return value


def stages(folder):
    def read(name):
        path = folder / f"{name}.log"
        if not path.exists():
            raise SystemExit(f"cannot run: {path} is missing")
        return path.read_text().splitlines()

    route = read("route")
    start = next((n for n, line in enumerate(route) if "Start detail routing" in line), None)
    if start is None:
        raise SystemExit(f"cannot run: {folder}/route.log has no detailed route")
    # the ECO stage times the routed layout on extracted wires before it repairs
    eco = read("eco")
    repair = next((n for n, line in enumerate(eco) if "RSZ-" in line), len(eco))
    return [
        ("placement", read("place")),
        ("clock tree", read("clock")),
        ("global route", route[:start]),
        ("detailed route", route[start:] + eco[:repair]),
        ("ECO", eco[repair:]),
    ]


def cell(value, scale=None):
    if value is None:
        return ""
    return value[0] if scale is None else scale(value)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    commit, output = sys.argv[1:]
    rows = []
    for level, folder in LEVELS:
        for stage, lines in stages(folder):
            area = last(lines, "area")
            rows.append([
                f"``{level}``", stage,
                cell(last(lines, "wns")), cell(last(lines, "tns")), cell(last(lines, "hold")),
                cell(last(lines, "overflow")), cell(last(lines, "violations")),
                f"{int(area[0]):,} ({area[1]}%)" if area else "",
            ])
    text = [
        "Stages of the latest flow run",
        "=============================",
        "",
        f"This file is written by scripts/stage_table.py from the flow's logs of commit ``{commit}``.",
        "Slack is the flow's own at the slow corner in ps, and hold is at the slow and fast",
        "corners from the global route on. The detailed route's slack is on extracted wires,",
        "before the ECO. Overflow is the global route's, violations are the router's at the end",
        "of the stage, and area is the design area with the macros.",
        "An empty cell is a figure that the stage does not report.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Level", "Stage", "WNS", "TNS", "Hold WNS", "Overflow", "Router violations", "Area (um2)"]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {value}" if value else "     -" for value in row[1:])
    Path(output).write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
