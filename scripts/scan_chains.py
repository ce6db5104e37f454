#!/usr/bin/env python3
"""Write the chain lengths and polarities of one level for the scan shift bench.

usage: scan_chains.py slice|top OUTPUT SLICE_CHAINS [TOP_CHAINS]
"""
import csv
import re
import sys
from pathlib import Path

CHAINS = {"slice": 8, "top": 36}
COLUMNS = ["chain", "position", "element", "kind", "clock", "inverted"]


def read_table(path, inner=None):
    path = Path(path)
    if not path.exists():
        raise SystemExit(f"FAIL cannot run: {path} is missing")
    rows = list(csv.DictReader(path.read_text().splitlines(), delimiter="\t"))
    if not rows or list(rows[0]) != COLUMNS:
        raise SystemExit(f"FAIL cannot run: {path} needs the columns {' '.join(COLUMNS)}")
    elements = {}
    for row in rows:
        elements.setdefault(int(row["chain"]), []).append(row)

    # a lockup latch adds no shift cycle, and a partition adds its own chain's registers
    chains = {}
    for chain, members in elements.items():
        members.sort(key=lambda row: int(row["position"]))
        if members[-1]["kind"] != "port":
            raise SystemExit(f"FAIL cannot run: chain {chain} of {path} does not end at a port")
        length = 0
        for row in members:
            if row["kind"] == "register":
                length += 1
            elif row["kind"] == "partition":
                index = re.search(r"/scan_in\[(\d+)\]$", row["element"])
                if inner is None or not index or int(index.group(1)) not in inner:
                    raise SystemExit(f"FAIL cannot run: chain {chain} of {path} enters {row['element']}, "
                                     f"whose chain is not known")
                length += inner[int(index.group(1))][0]
        chains[chain] = (length, members[-1]["inverted"] == "1")
    return chains


def main(argv):
    if len(argv) < 4 or argv[1] not in CHAINS or len(argv) != (4 if argv[1] == "slice" else 5):
        print(__doc__.strip().split("\n")[-1])
        return 2
    level = argv[1]
    chains = read_table(argv[3])
    if level == "top":
        chains = read_table(argv[4], chains)
    expected = list(range(CHAINS[level]))
    if sorted(chains) != expected:
        missing = sorted(set(expected) - set(chains))
        raise SystemExit(f"FAIL cannot run: the {level} has chains {sorted(chains)[:6]}..., "
                         f"missing {missing[:6]}, {CHAINS[level]} expected")
    empty = [chain for chain in expected if chains[chain][0] < 1]
    if empty:
        raise SystemExit(f"FAIL cannot run: chains {empty} have no flops")

    lines = ["`define SCAN_TOP"] if level == "top" else []
    lines += [f"localparam int CHAINS = {len(expected)};",
              "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chains[c][0]) for c in expected) + "};",
              "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(chains[c][1])) for c in expected) + "};"]
    output = Path(argv[2])
    output.parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines) + "\n"
    if not output.exists() or output.read_text() != text:
        output.write_text(text)
    lengths = [chains[c][0] for c in expected]
    print(f"{level}: {len(expected)} chains of {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
