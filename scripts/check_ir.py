#!/usr/bin/env python3
"""Static IR drop of the partition and the top added, against the block's limit per rail.

usage: check_ir.py SLICE_REPORT TOP_REPORT [SLICE_SHARE TOP_SHARE]
"""
import json
import sys
from pathlib import Path

LIMIT_PCT = 3.0
# each level's share of the limit (specification, Power), 0.85% and 2.15% in
# the 1.2 GHz grade; each level's own sign-off judges its share, and this
# check only shows it beside the sum
SHARE_PCT = {"dta_slice": 1.0, "dta": 2.0}


def level_drop(path):
    path = Path(path)
    if not path.exists():
        raise SystemExit(f"FAIL cannot run: {path} is missing")
    report = json.loads(path.read_text())
    if report.get("early"):
        raise SystemExit(f"FAIL cannot run: {path} is from an early run, which has no IR analysis")
    for figures in (report.get("figures", {}), report.get("checks", {}).get("ir", {}).get("figures", {})):
        if "ir_drop_pct" in figures:
            return float(figures["ir_drop_pct"]), report.get("checks", {}).get("ir", {}).get("status")
    raise SystemExit(f"FAIL cannot run: {path} has no figure ir_drop_pct")


def main(argv):
    if len(argv) not in (3, 5):
        print(__doc__.strip().split("\n")[-1])
        return 2
    shares = dict(SHARE_PCT)
    if len(argv) == 5:
        shares = {"dta_slice": float(argv[3]), "dta": float(argv[4])}
    drops = {}
    for level, path in (("dta_slice", argv[1]), ("dta", argv[2])):
        drops[level], status = level_drop(path)
        print(f"  {level:9}  {drops[level]:.2f}% worst rail against its share of {shares[level]:.2f}% "
              f"(ir {status})")

    # the worst rail of each level is added, which can only exceed the sum on any one rail
    total = sum(drops.values())
    print(f"  sum       {total:.2f}% against {LIMIT_PCT:.0f}% per rail")
    if total > LIMIT_PCT:
        print(f"pending: dta_ir_drop_sum {total:.2f}% of the supply over both levels, over the "
              f"{LIMIT_PCT:.0f}% target")
        print(f"FAIL IR drop {total:.2f}% over both levels")
        return 1
    print(f"PASS IR drop {total:.2f}% over both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
