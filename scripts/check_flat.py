#!/usr/bin/env python3
"""Judge the flat timing sessions of both levels: slack, boundary hold and the clock tree.

usage: check_flat.py timing|boundary-hold|clock FOLDER
"""
import sys
from pathlib import Path

SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
TAP_SPREAD_PS = 20.0
INSERTION_PS = 595.0
SKEW_PS = 100.0


def read_session(folder, mode, corner):
    path = Path(folder) / f"{mode}_{corner}.txt"
    if not path.exists():
        raise SystemExit(f"FAIL cannot run: {path} is missing")
    lines = path.read_text().splitlines()
    if "complete" not in lines:
        raise SystemExit(f"FAIL cannot run: {path} ends early, the timing session stopped")
    figures = {}
    for line in lines:
        words = line.split()
        if words[0] in ("boundary_setup_ps", "boundary_hold_ps", "tap_ps", "tap_slew_ps"):
            figures.setdefault(words[0], {})[words[1]] = words[2:]
        elif len(words) > 1:
            figures[words[0]] = words[1:]
    unannotated = int(figures["unannotated_nets"][0])
    if unannotated:
        raise SystemExit(f"FAIL cannot run: {unannotated} loaded nets of {path.name} have no parasitics "
                         f"({' '.join(figures['unannotated_nets'][1:])})")
    return figures


def number(words):
    return float(words[0])


def timing(folder):
    failures, pending = [], []
    worst = {"setup": None, "hold": None}
    for mode, corner in SESSIONS:
        figures = read_session(folder, mode, corner)
        row = []
        for check in ("setup", "hold"):
            wns = number(figures[f"{check}_wns_ps"])
            tns = number(figures[f"{check}_tns_ps"])
            row.append(f"{check} WNS {wns:9.1f} ps TNS {tns:11.1f} ps")
            if worst[check] is None or wns < worst[check][0]:
                worst[check] = (wns, mode, corner)
            if wns < 0:
                failures.append(f"{check} {mode} {corner}")
        print(f"  {mode:5} {corner}  {'   '.join(row)}")
        for check in ("setup", "hold"):
            for slice_name, words in figures[f"boundary_{check}_ps"].items():
                if words[0] != "none":
                    print(f"         {check} across {slice_name}: {float(words[0]):8.1f} ps  {words[1]} -> {words[2]}")
    for check, (wns, mode, corner) in worst.items():
        if wns < 0:
            pending.append(f"dta_flat_{check} {wns:.1f} ps worst {check} slack flat across both levels "
                           f"({mode}, {corner}), below 0")
    figure = f"worst setup {worst['setup'][0]:.1f} ps, worst hold {worst['hold'][0]:.1f} ps"
    return failures, pending, figure


def boundary_hold(folder):
    failures, pending = [], []
    worst = None
    for mode, corner in SESSIONS:
        figures = read_session(folder, mode, corner)
        crossings = figures["boundary_hold_ps"]
        for slice_name in SLICES:
            words = crossings.get(slice_name, ["none"])
            if words[0] == "none":
                failures.append(f"no timed path crosses the pins of {slice_name} ({mode}, {corner})")
                continue
            slack = float(words[0])
            print(f"  {mode:5} {corner}  {slice_name}  hold {slack:8.1f} ps  {words[1]} -> {words[2]}")
            if worst is None or slack < worst[0]:
                worst = (slack, slice_name, mode, corner)
            if slack < 0:
                failures.append(f"hold {slack:.1f} ps across {slice_name} ({mode}, {corner})")
    if worst is None:
        return failures, pending, "no path across a partition boundary"
    if worst[0] < 0:
        pending.append(f"dta_boundary_hold {worst[0]:.1f} ps worst hold slack across {worst[1]} "
                       f"({worst[2]}, {worst[3]}), below 0")
    return failures, pending, f"worst boundary hold {worst[0]:.1f} ps"


def clock(folder):
    failures, pending = [], []
    spreads, insertions, skews = [], [], []
    for corner in ("SS", "FF"):
        figures = read_session(folder, "func", corner)
        taps = {name: float(words[0]) for name, words in figures["tap_ps"].items()}
        if sorted(taps) != SLICES:
            failures.append(f"taps found at {sorted(taps)} only ({corner})")
            continue
        spread = max(taps.values()) - min(taps.values())
        latest, latest_pin = float(figures["insertion_max_ps"][0]), figures["insertion_max_ps"][1]
        earliest, earliest_pin = float(figures["insertion_min_ps"][0]), figures["insertion_min_ps"][1]
        skew = latest - earliest
        slews = {name: float(words[0]) for name, words in figures.get("tap_slew_ps", {}).items()}
        if sorted(slews) != SLICES:
            failures.append(f"tap slews found at {sorted(slews)} only ({corner})")
            continue
        print(f"  {corner}  taps " + ", ".join(f"{name} {taps[name]:.1f}" for name in SLICES) + " ps")
        print(f"  {corner}  tap slews " + ", ".join(f"{name} {slews[name]:.1f}" for name in SLICES) + " ps")
        print(f"  {corner}  {figures['clock_registers'][0]} registers, latest {latest:.1f} ps at {latest_pin}, "
              f"earliest {earliest:.1f} ps at {earliest_pin}")
        spreads.append((spread, corner))
        insertions.append((latest, corner))
        skews.append((skew, corner))
    targets = [("tap spread", spreads, TAP_SPREAD_PS, "dta_tap_spread"),
               ("insertion delay", insertions, INSERTION_PS, "dta_insertion_delay"),
               ("skew", skews, SKEW_PS, "dta_clock_skew")]
    parts = []
    for label, values, limit, key in targets:
        if not values:
            continue
        value, corner = max(values)
        parts.append(f"{label} {value:.1f} ps")
        if value > limit:
            failures.append(f"{label} {value:.1f} ps at {corner}, over {limit:.0f} ps")
            pending.append(f"{key} {value:.1f} ps at {corner}, over the {limit:.0f} ps target")
    return failures, pending, ", ".join(parts)


def main(argv):
    checks = {"timing": timing, "boundary-hold": boundary_hold, "clock": clock}
    if len(argv) != 3 or argv[1] not in checks:
        print(__doc__.strip().split("\n")[-1])
        return 2
    failures, pending, figure = checks[argv[1]](argv[2])
    for failure in failures:
        print(f"  miss: {failure}")
    for row in pending:
        print(f"pending: {row}")
    print(f"{'FAIL' if failures else 'PASS'} {figure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
