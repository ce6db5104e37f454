import copy
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_ir.py"
REPORTS = json.loads((ROOT / "tests" / "cases" / "ir_reports.json").read_text())


def run(folder, reports):
    paths = []
    for level in ("dta_slice", "dta"):
        path = folder / f"{level}.json"
        if level in reports:
            path.write_text(json.dumps(reports[level]))
        paths.append(str(path))
    return subprocess.run([sys.executable, str(CHECK), *paths], capture_output=True, text=True, cwd=ROOT)


def test_undamaged_reports_pass(tmp_path):
    result = run(tmp_path, REPORTS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS IR drop 2.40%" in result.stdout


def test_sum_over_limit(tmp_path):
    reports = copy.deepcopy(REPORTS)
    reports["dta_slice"]["figures"]["ir_drop_pct"] = 1.9
    reports["dta_slice"]["checks"]["ir"]["figures"]["ir_drop_pct"] = 1.9
    result = run(tmp_path, reports)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "pending: dta_ir_drop_sum 3.20%" in result.stdout, result.stdout


def test_figure_missing(tmp_path):
    reports = copy.deepcopy(REPORTS)
    del reports["dta"]["figures"]["ir_drop_pct"]
    del reports["dta"]["checks"]["ir"]
    result = run(tmp_path, reports)
    assert result.returncode == 1
    assert "has no figure ir_drop_pct" in result.stderr


def test_early_report(tmp_path):
    reports = copy.deepcopy(REPORTS)
    reports["dta"]["early"] = True
    result = run(tmp_path, reports)
    assert result.returncode == 1
    assert "early run" in result.stderr


def test_report_missing(tmp_path):
    reports = {"dta": REPORTS["dta"]}
    result = run(tmp_path, reports)
    assert result.returncode == 1
    assert "dta_slice.json is missing" in result.stderr
