import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_cells.py"
BUILD = ROOT / "build"
SLICE_LEF = BUILD / "dta_slice" / "dta_slice.lef"
SCAN_DEF = BUILD / "dta_slice" / "scan.def"


# the final database once the flow has made it, else the placed one, which has
# the same form
def latest_def(design):
    for stage in ("final", "place"):
        path = BUILD / design / f"{stage}.def"
        if path.exists():
            return path
    pytest.fail(f"{BUILD / design} has no final or placed DEF: run the flow to placement first")


def run(*arguments):
    return subprocess.run([sys.executable, str(CHECK), *map(str, arguments)], capture_output=True, text=True,
                          cwd=ROOT)


def write(folder, name, text):
    path = folder / name
    path.write_text(text)
    return path


def test_undamaged_databases_pass():
    for check in ("slvt", "hold-buffers"):
        result = run(check, latest_def("dta_slice"), latest_def("dta"), SLICE_LEF)
        assert result.returncode == 0, result.stdout + result.stderr
    result = run("utilization", latest_def("dta_slice"), SCAN_DEF)
    assert result.returncode == 0, result.stdout + result.stderr


def test_slvt_share_over_target(tmp_path):
    text = latest_def("dta_slice").read_text()
    count = 0

    def to_slvt(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}_SL " if count % 5 < 2 else match.group(0)

    damaged = re.sub(r"(- \S+ (?!TAPCELL)\w+_ASAP7_75t)_[RL] ", to_slvt, text)
    slice_def = write(tmp_path, "slice.def", damaged)
    result = run("slvt", slice_def, latest_def("dta"), SLICE_LEF)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "pending: dta_slice_slvt_share" in result.stdout, result.stdout


def test_hold_buffer_area_over_target(tmp_path):
    text = latest_def("dta").read_text()
    added = "".join(f"    - hold{90000 + k} BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 1080 ) N ;\n"
                    for k in range(10000))
    damaged = text.replace("END COMPONENTS", added + "END COMPONENTS", 1)
    top_def = write(tmp_path, "top.def", damaged)
    result = run("hold-buffers", latest_def("dta_slice"), top_def, SLICE_LEF)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "pending: dta_hold_buffer_area" in result.stdout, result.stdout


def test_outline_changed(tmp_path):
    text = latest_def("dta_slice").read_text()
    damaged, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                             lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 8640} {match.group(2)} )", text)
    assert count == 1
    result = run("utilization", write(tmp_path, "slice.def", damaged), SCAN_DEF)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "differs from the one that placement started in" in result.stdout, result.stdout


def test_start_utilization_off(tmp_path):
    lines = SCAN_DEF.read_text().split("\n")
    kept = [line for index, line in enumerate(lines)
            if not (re.match(r"\s*- \S+ \w+_ASAP7_75t_[RL] ", line) and index % 3 == 0)]
    result = run("utilization", latest_def("dta_slice"), write(tmp_path, "scan.def", "\n".join(kept)))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "pending: dta_slice_start_utilization" in result.stdout, result.stdout


def test_missing_database_fails(tmp_path):
    result = run("slvt", tmp_path / "final.def", latest_def("dta"), SLICE_LEF)
    assert result.returncode == 1
    assert "cannot run" in result.stderr
