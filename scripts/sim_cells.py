#!/usr/bin/env python3
"""Write the kit's cell models for gate-level simulation in all three thresholds.

usage: sim_cells.py OUTPUT
"""
import os
import re
import sys
from pathlib import Path

MODELS = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
         "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
         "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
THRESHOLDS = ["R", "L", "SL"]

# the project keeps its own model of this clock gate
OWN_MODELS = {"ICGx1_ASAP7_75t_R"}
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL")


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().split("\n")[-1])
        return 2
    modules, primitives = [], {}
    for file_name in FILES:
        path = MODELS / file_name
        if not path.exists():
            raise SystemExit(f"FAIL cannot run: {path} is missing")
        text = path.read_text()
        for name, body in re.findall(r"^primitive (\w+)(.*?^endprimitive)", text, re.M | re.S):
            primitives[name] = f"primitive {name}{body}"
        modules += re.findall(r"^module (\S+)_ASAP7_75t_R\b(.*?^endmodule)", text, re.M | re.S)
    if not modules:
        raise SystemExit(f"FAIL cannot run: no cell models found in {MODELS}")

    # flop and latch outputs get 10 ps of delay
    # without specify paths every cell switches in zero time, and a flop behind a
    # deeper clock branch would take the new value of the flop before it.
    modules = [(cell, re.sub(r"^(\s*buf) (\(QN?, )", r"\1 #0.01 \2", body, flags=re.M)
                if cell.startswith(SEQUENTIAL) else body) for cell, body in modules]

    # the kit has models of the regular threshold only, and the others behave alike
    lines = ["`timescale 1ns/10ps", ""] + list(primitives.values())
    for threshold in THRESHOLDS:
        for cell, body in modules:
            if f"{cell}_ASAP7_75t_{threshold}" not in OWN_MODELS:
                lines.append(f"module {cell}_ASAP7_75t_{threshold}{body}")
    output = Path(argv[1])
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n\n".join(lines) + "\n")
    print(f"{len(modules)} cells in {len(THRESHOLDS)} thresholds written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
