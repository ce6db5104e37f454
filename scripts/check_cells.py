#!/usr/bin/env python3
"""Cell counts and areas of the final databases against the specification's targets.

usage: check_cells.py slvt|hold-buffers SLICE_DEF TOP_DEF SLICE_LEF
       check_cells.py utilization SLICE_DEF SLICE_SCAN_DEF
"""
import os
import re
import sys
from pathlib import Path

KIT_LEF = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef",
            "fakeregfile_64x64.lef"]
COPIES = 4
SLVT_PCT = 35.0
HOLD_BUFFER_PCT = 8.0
START_UTILIZATION_PCT = 54.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile|dta_slice$)")

# repair_timing names each hold buffer hold<N>
HOLD_BUFFER = re.compile(r"^hold\d+$")


def read_sizes(extra):
    sizes = {}
    for path in [KIT_LEF / name for name in KIT_LEFS] + [Path(name) for name in extra]:
        if not path.exists():
            raise SystemExit(f"FAIL cannot run: {path} is missing")
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", path.read_text(),
                                              re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def read_def(path):
    path = Path(path)
    if not path.exists():
        raise SystemExit(f"FAIL cannot run: {path} is missing")
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = [int(v) / units for v in
               re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"^\s*- (\S+) (\S+)", section, re.M)
    if not components:
        raise SystemExit(f"FAIL cannot run: {path} has no components")
    return corners, components


def tally(components, sizes, path):
    counts = {"cells": 0, "area": 0.0, "slvt": 0, "hold": 0, "hold_area": 0.0}
    missing = set()
    for name, master in components:
        if MACRO.match(master) or PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        counts["cells"] += 1
        counts["area"] += sizes[master]
        if master.endswith("_SL"):
            counts["slvt"] += 1
        if HOLD_BUFFER.match(name.replace("\\", "")):
            counts["hold"] += 1
            counts["hold_area"] += sizes[master]
    if missing:
        raise SystemExit(f"FAIL cannot run: no LEF size for {len(missing)} masters of {path} "
                         f"({', '.join(sorted(missing)[:3])})")
    return counts


def levels(argv):
    sizes = read_sizes([argv[4]])
    slice_counts = tally(read_def(argv[2])[1], sizes, argv[2])
    top_counts = tally(read_def(argv[3])[1], sizes, argv[3])
    block = {key: top_counts[key] + COPIES * slice_counts[key] for key in slice_counts}
    return [("dta_slice", slice_counts), ("dta", top_counts), ("block", block)]


def slvt(argv):
    failures, pending = [], []
    shares = []
    for level, counts in levels(argv):
        share = 100.0 * counts["slvt"] / counts["cells"]
        shares.append(share)
        print(f"  {level:9}  {counts['slvt']:6} SLVT of {counts['cells']:6} cells  {share:5.1f}%")
        if share > SLVT_PCT:
            failures.append(f"{level} SLVT share {share:.1f}%")
            pending.append(f"{level}_slvt_share {share:.1f}% of cells, over the {SLVT_PCT:.0f}% target")
    return failures, pending, f"SLVT share {max(shares):.1f}% at most"


def hold_buffers(argv):
    failures, pending = [], []
    shares = []
    for level, counts in levels(argv):
        share = 100.0 * counts["hold_area"] / counts["area"]
        shares.append(share)
        print(f"  {level:9}  {counts['hold']:6} hold buffers, {counts['hold_area']:8.1f} of "
              f"{counts['area']:9.1f} um2 of cells  {share:5.2f}%")
        if share >= HOLD_BUFFER_PCT:
            failures.append(f"{level} hold buffers {share:.2f}% of cell area")
            pending.append(f"{level}_hold_buffer_area {share:.1f}% of cell area, over the "
                           f"{HOLD_BUFFER_PCT:.0f}% target")
    return failures, pending, f"hold buffers {max(shares):.2f}% of cell area at most"


def utilization(argv):
    failures, pending = [], []
    sizes = read_sizes([])
    final_die, final_components = read_def(argv[2])
    start_die, start_components = read_def(argv[3])
    core = (final_die[2] - final_die[0]) * (final_die[3] - final_die[1])
    outline = f"{final_die[2] - final_die[0]:.3f} x {final_die[3] - final_die[1]:.3f} um"
    if final_die != start_die:
        failures.append(f"the final outline {outline} differs from the one that placement started in")

    # utilization as the placer counts it: cells, taps and macros over the core
    figures = []
    for label, components in (("start", start_components), ("final", final_components)):
        used = [master for name, master in components if not FILL.match(master)]
        missing = sorted({master for master in used if master not in sizes})
        if missing:
            raise SystemExit(f"FAIL cannot run: no LEF size for {missing[0]} and {len(missing) - 1} more")
        figures.append(100.0 * sum(sizes[master] for master in used) / core)
    start, final = figures
    print(f"  outline {outline}, {core:.1f} um2")
    print(f"  start {start:.2f}% after the scan swap, final {final:.2f}% without fill")
    if round(start) != START_UTILIZATION_PCT:
        failures.append(f"placement starts at {start:.2f}%, not {START_UTILIZATION_PCT:.0f}%")
        pending.append(f"dta_slice_start_utilization {start:.1f}%, not the {START_UTILIZATION_PCT:.0f}% "
                       f"that the outline was sized for")
    return failures, pending, f"utilization {start:.1f}% at the start, {final:.1f}% final"


def main(argv):
    checks = {"slvt": (slvt, 5), "hold-buffers": (hold_buffers, 5), "utilization": (utilization, 4)}
    if len(argv) < 2 or argv[1] not in checks or len(argv) != checks[argv[1]][1]:
        print("\n".join(__doc__.strip().split("\n")[2:]))
        return 2
    failures, pending, figure = checks[argv[1]][0](argv)
    for failure in failures:
        print(f"  miss: {failure}")
    for row in pending:
        print(f"pending: {row}")
    print(f"{'FAIL' if failures else 'PASS'} {figure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
