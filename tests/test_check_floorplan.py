import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
FAULTS = json.loads((ROOT / "tests" / "cases" / "floorplan_faults.json").read_text())
PLACED = {"slice": ROOT / "build" / "dta_slice" / "place.def", "top": ROOT / "build" / "dta" / "place.def"}
EXTRA = {"slice": [], "top": [str(ROOT / "build" / "dta_slice" / "dta_slice.lef")]}


def run(level, def_path, flow_root=ROOT):
    environment = dict(os.environ, FLOW_ROOT=str(flow_root))
    return subprocess.run([sys.executable, str(CHECK), level, str(def_path), *EXTRA[level]],
                          capture_output=True, text=True, cwd=ROOT, env=environment)


def damaged(level, fault, folder):
    text = PLACED[level].read_text()
    flow_root = ROOT
    if fault["edit"] == "orient":
        name = re.escape(fault["instance"])
        text, count = re.subn(rf"(- {name} \S+ \+ \w+ \( -?\d+ -?\d+ \) )\S+", rf"\g<1>{fault['to']}", text)
        assert count == 1
    elif fault["edit"] == "pin_x":
        block = re.search(rf"- {fault['pin']} \+ NET .*?;", text, re.S).group(0)
        moved = re.sub(r"\+ PLACED \( -?\d+ (-?\d+) \)", rf"+ PLACED ( {fault['to']} \1 )", block)
        text = text.replace(block, moved)
    elif fault["edit"] == "scan":
        text = re.sub(r" SDFHx(\d)_ASAP7_75t_(\w) ", r" DFFHQNx\1_ASAP7_75t_\2 ", text, count=fault["count"])
    elif fault["edit"] == "drop_m7":
        lines = text.split("\n")
        held = [index for index, line in enumerate(lines) if line.startswith("    - LAYER M7 RECT")]
        for index in held[:fault["count"]]:
            lines[index] = ""
        text = "\n".join(lines)
    elif fault["edit"] == "layers":
        flow_root = folder / "flow_root"
        for script in ("flow/dta_slice/floorplan.tcl", "flow/dta_slice/place.tcl"):
            target = flow_root / script
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text((ROOT / script).read_text().replace("-signal M2-M5", "-signal M2-M6"))
    path = folder / f"{level}.def"
    path.write_text(text)
    return path, flow_root


@pytest.mark.parametrize("level", ["slice", "top"])
def test_placed_design_passes(level):
    assert PLACED[level].exists(), f"{PLACED[level]} is missing: run the flow to placement first"
    result = run(level, PLACED[level])
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("level,fault", [(level, fault) for level, faults in FAULTS.items() for fault in faults],
                         ids=lambda item: item["edit"] if isinstance(item, dict) else item)
def test_fault_is_caught(tmp_path, level, fault):
    assert PLACED[level].exists(), f"{PLACED[level]} is missing: run the flow to placement first"
    path, flow_root = damaged(level, fault, tmp_path)
    result = run(level, path, flow_root)
    assert result.returncode == 1, result.stdout + result.stderr
    assert fault["expect"] in result.stdout, result.stdout
