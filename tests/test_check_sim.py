import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SLICE_CHAINS = BUILD / "dta_slice" / "scan_chains.tsv"


def make(target, **variables):
    command = ["make", "--no-print-directory", "-C", str(ROOT), target]
    command += [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(command, capture_output=True, text=True)


def damaged_rtl(folder, file_name, edits):
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / file_name
    text = path.read_text()
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    path.write_text(text)
    return rtl


# the final netlist once the flow has made it, else the stitched placement,
# whose chains are the same
def stitched_slice():
    for stage in ("final", "stitch"):
        path = BUILD / "dta_slice" / f"{stage}.v"
        if path.exists():
            return path
    pytest.fail("build/dta_slice has no stitched netlist: run the flow through scan stitching first")


def test_latency_one_stage_longer(tmp_path):
    rtl = damaged_rtl(tmp_path, "transport.sv", [
        ("  logic         second_clk;\n",
         "  logic         second_clk;\n  logic         extra_valid;\n  logic [WIDTH-1:0] extra_data;\n"),
        ("  always_ff @(posedge second_clk) begin\n    out_data <= first_data;\n  end\n",
         "  always_ff @(posedge clk) begin\n    extra_data <= first_data;\n    out_data <= extra_data;\n  end\n"),
        ("      out_valid <= 1'b0;\n", "      extra_valid <= 1'b0;\n      out_valid <= 1'b0;\n"),
        ("      out_valid <= first_valid;\n", "      extra_valid <= first_valid;\n      out_valid <= extra_valid;\n"),
    ])
    result = make("check-latency", CHECKS=tmp_path / "checks", LATENCY_RTL=rtl)
    assert result.returncode != 0, result.stdout + result.stderr
    assert "FAIL worst latency 7 cycles" in result.stdout, result.stdout + result.stderr


def test_output_without_reset(tmp_path):
    rtl = damaged_rtl(tmp_path, "rpt_pace.sv", [
        ("      rpt_valid <= 1'b0;\n", ""),
        ("rpt_valid <= open && (load || (rpt_valid && !rpt_ready));",
         "rpt_valid <= load || (rpt_valid && !rpt_ready);"),
    ])
    result = make("check-xprop", CHECKS=tmp_path / "checks", XPROP_RTL=rtl)
    assert result.returncode != 0, result.stdout + result.stderr
    assert "pending: dta_xprop_rtl" in result.stdout, result.stdout + result.stderr


def scan_slice(folder, netlist, chains):
    checks = folder / "checks"
    result = make(f"{checks}/scan/dta_slice/sim.log", CHECKS=checks, FINAL_SLICE_NETLIST=netlist,
                  SLICE_CHAINS=chains)
    assert result.returncode == 0, result.stdout + result.stderr
    log = checks / "scan" / "dta_slice" / "sim.log"
    return subprocess.run([sys.executable, "scripts/check_sim.py", "scan", str(log)], capture_output=True, text=True,
                          cwd=ROOT)


def test_stitched_slice_shifts(tmp_path):
    assert SLICE_CHAINS.exists(), f"{SLICE_CHAINS} is missing: run the flow through scan stitching first"
    result = scan_slice(tmp_path, stitched_slice(), SLICE_CHAINS)
    assert result.returncode == 0, result.stdout + result.stderr


def test_chain_cut(tmp_path):
    assert SLICE_CHAINS.exists(), f"{SLICE_CHAINS} is missing: run the flow through scan stitching first"
    rows = [line.split("\t") for line in SLICE_CHAINS.read_text().splitlines()[1:]]
    middle = [row for row in rows if row[0] == "3" and row[3] == "register"]
    element = middle[len(middle) // 2][2].replace("\\", "")
    text = stitched_slice().read_text()
    instance = re.search(rf"\\{re.escape(element)}\s+\(.*?\);", text, re.S)
    assert instance, element
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance.group(0))
    assert count == 1
    netlist = tmp_path / "cut.v"
    netlist.write_text(text.replace(instance.group(0), cut))
    result = scan_slice(tmp_path, netlist, SLICE_CHAINS)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chains 3 do not shift" in result.stdout, result.stdout


def test_wrong_polarity(tmp_path):
    assert SLICE_CHAINS.exists(), f"{SLICE_CHAINS} is missing: run the flow through scan stitching first"
    lines = SLICE_CHAINS.read_text().splitlines()
    port = [index for index, line in enumerate(lines) if line.startswith("5\t") and "\tport\t" in line]
    assert len(port) == 1
    fields = lines[port[0]].split("\t")
    fields[-1] = "0" if fields[-1] == "1" else "1"
    lines[port[0]] = "\t".join(fields)
    chains = tmp_path / "scan_chains.tsv"
    chains.write_text("\n".join(lines) + "\n")
    result = scan_slice(tmp_path, stitched_slice(), chains)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "chains 5 do not shift" in result.stdout, result.stdout
