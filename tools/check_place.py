#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

MACROS = ("fakeram_", "fakeregfile_")


def macros_of(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    for name, master, status, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", components):
        if master.startswith(MACROS):
            placed.append((name, master, status, x, y, orient))
    return units, die, placed


def main(def_path, place_log, *stage_logs):
    failures = []
    logs = {path: Path(path).read_text() for path in (place_log,) + stage_logs}
    for path, text in logs.items():
        for line in re.findall(r".*STA-\d+\].* not found.*", text):
            failures.append(f"{path}: constraint matches nothing: {line.strip()}")
    place_text = logs[place_log]

    found = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", place_text)
    if found:
        failures.append(f"{place_log}: {found.group(1)} unconstrained endpoints")
    if not re.search(r"^wns max ", place_text, re.M):
        failures.append(f"{place_log}: no timing report")

    found = re.search(r"unconnected supply pins: (\d+)", place_text)
    if not found:
        failures.append(f"{place_log}: no count of unconnected supply pins")
    elif int(found.group(1)):
        failures.append(f"{place_log}: {found.group(1)} unconnected supply pins")
    for net in ("VDD", "VSS"):
        if not re.search(rf"PSM-0040\] All shapes on net {net} are connected", place_text):
            failures.append(f"{place_log}: the grid of {net} is not shown connected")

    units, die, placed = macros_of(def_path)
    if not placed:
        failures.append(f"{def_path}: no macros")
    boxes = []
    for name, master, status, x, y, orient in placed:
        if status not in ("FIXED", "FIRM", "PLACED") or x == "":
            failures.append(f"{name}: not placed")
            continue
        lef = Path(os.environ["FLOW_HOME"], "platforms/asap7/lef", f"{master}.lef").read_text()
        width, height = (float(v) * units for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x), int(y), int(x) + round(width), int(y) + round(height))
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"{name}: outside the die")
        for other, other_box in boxes:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                failures.append(f"{name}: overlaps {other}")
        boxes.append((name, box))

    for failure in failures:
        print("FAIL", failure)
    print(f"{len(placed)} macros, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
