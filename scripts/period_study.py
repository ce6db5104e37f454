#!/usr/bin/env python3
"""Setup endpoints of the period study, grouped by path class: failing count and worst slack.

usage: period_study.py STUDY_DIR
"""
import re
import sys
from pathlib import Path

SESSIONS = ["slice_SS", "top_SS", "flat_SS", "flat_FF", "shift/slice_SS", "shift/top_SS"]

# first match wins; a name is a start or end point with its hierarchy
PORT = re.compile(r"^[a-z_0-9]+(\[\d+\])?$")
CLASSES = [
    ("scan shift", lambda session, start, end: session.startswith("shift/")),
    ("stage R, from the macros' read data", lambda session, start, end: "u_macro/rdata_out" in start),
    ("issue to the macros", lambda session, start, end: "u_macro/" in end),
    ("event inputs", lambda session, start, end: re.match(r"ev\d_", start) or ".u_ev_in." in end
     and ".u_ev_in." in start),
    ("report outputs", lambda session, start, end: start == "rpt_ready" or re.match(r"rpt_(valid|data)", end)),
    ("spine transport", lambda session, start, end: "_transport" in start or "_transport" in end),
    ("partition boundary", lambda session, start, end: session == "slice_SS"
     and (PORT.match(start) or PORT.match(end.split("/")[0]))
     or session.startswith("flat") and start.startswith("u_slice") != end.startswith("u_slice")),
    ("update loop", lambda session, start, end: "u_lane." in start or "u_lookup." in start),
]


def classify(session, start, end):
    for name, rule in CLASSES:
        if rule(session, start, end):
            return name
    return "other"


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().split("\n")[-1])
        return 2
    study = Path(argv[1])
    failed = False
    for session in SESSIONS:
        path = study / f"{session}.tsv"
        if not path.exists():
            print(f"FAIL cannot run: {path} is missing")
            failed = True
            continue
        classes = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 4:
                print(f"FAIL cannot run: {path}:{number} is not a path line")
                return 1
            slack, start, end, group = fields
            name = classify(session, start, end)
            count, worst, worst_group = classes.get(name, (0, None, ""))
            if worst is None or float(slack) < worst:
                worst, worst_group = float(slack), group
            classes[name] = (count + (float(slack) < 0), worst, worst_group)
        failing = sum(count for count, _, _ in classes.values())
        print(f"{session}: {failing} failing endpoints, classes of the endpoints within 50 ps")
        for name, (count, worst, group) in sorted(classes.items(), key=lambda item: item[1][1]):
            print(f"  {name:38} {count:5}  {worst:7.1f} ps  {group}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
