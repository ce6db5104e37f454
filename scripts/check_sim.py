#!/usr/bin/env python3
"""Judge the logs of the project's own simulations.

usage: check_sim.py latency|xprop|scan LOG [LOG ...]
"""
import re
import sys
from pathlib import Path

LATENCY_CYCLES = 6
EVENTS = 16


def read_log(path):
    path = Path(path)
    if not path.exists():
        raise SystemExit(f"FAIL cannot run: {path} is missing")
    text = path.read_text(errors="replace")
    status = re.search(r"^simulator exit (\d+)$", text, re.M)
    if not status:
        raise SystemExit(f"FAIL cannot run: {path} has no exit status, the simulation did not end")
    return text, int(status.group(1))


def latency(paths):
    failures, pending = [], []
    text, status = read_log(paths[0])
    for line in re.findall(r"^latency input .*$", text, re.M):
        print(f"  {line}")
    summary = re.search(r"^LATENCY measured (\d+) of (\d+) worst (\d+)$", text, re.M)
    if status or not summary:
        reason = re.search(r"^LATENCY FAIL .*$", text, re.M)
        failures.append(reason.group(0) if reason else f"the simulation stopped with exit status {status}")
        return failures, pending, "no latency measured"
    measured, events, worst = (int(value) for value in summary.groups())
    if measured != EVENTS or events != EVENTS:
        failures.append(f"{measured} of {EVENTS} events reached their slice's input register")
    if worst > LATENCY_CYCLES:
        failures.append(f"worst latency {worst} cycles, over {LATENCY_CYCLES}")
        pending.append(f"dta_event_latency {worst} cycles from an event input to the partition input register, "
                       f"over the {LATENCY_CYCLES}-cycle target")
    return failures, pending, f"worst latency {worst} cycles"


def xprop(paths):
    failures, pending = [], []
    figures = []
    for path in paths:
        text, status = read_log(path)
        for line in re.findall(r"^unknown at .*$", text, re.M):
            print(f"  {Path(path).parent.name}: {line}")
        summary = re.search(r"^XPROP samples (\d+) unknown (\d+)$", text, re.M)
        if status or not summary:
            failures.append(f"{path}: the simulation stopped with exit status {status}")
            continue
        samples, unknown = int(summary.group(1)), int(summary.group(2))
        figures.append(f"{Path(path).parent.name} {unknown} of {samples}")
        if not samples or unknown:
            failures.append(f"{path}: {unknown} samples with an unknown control output")
            pending.append(f"dta_xprop_{Path(path).parent.name} {unknown} samples after reset with an unknown "
                           f"control output, none allowed")
    return failures, pending, "unknown control outputs: " + ", ".join(figures)


def scan(paths):
    failures, pending = [], []
    figures = []
    for path in paths:
        text, status = read_log(path)
        level = Path(path).parent.name
        for line in re.findall(r"^chain \d+: first mismatch.*$", text, re.M):
            print(f"  {level} {line}")
        chains = re.findall(r"^SCAN chain (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+)$",
                            text, re.M)
        if status or not re.search(r"^SCAN done", text, re.M) or not chains:
            failures.append(f"{path}: the simulation stopped with exit status {status}")
            continue
        broken = [chain for chain, length, inverted, checked, mismatches in chains
                  if int(mismatches) or int(checked) < int(length)]
        figures.append(f"{level} {len(chains) - len(broken)} of {len(chains)} chains")
        if broken:
            failures.append(f"{level}: chains {', '.join(broken)} do not shift")
            pending.append(f"{level}_scan_shift {len(broken)} of {len(chains)} chains do not shift their pattern "
                           f"through, all must")
    return failures, pending, "shifted: " + ", ".join(figures)


def main(argv):
    checks = {"latency": latency, "xprop": xprop, "scan": scan}
    if len(argv) < 3 or argv[1] not in checks:
        print(__doc__.strip().split("\n")[-1])
        return 2
    failures, pending, figure = checks[argv[1]](argv[2:])
    for failure in failures:
        print(f"  miss: {failure}")
    for row in pending:
        print(f"pending: {row}")
    print(f"{'FAIL' if failures else 'PASS'} {figure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
