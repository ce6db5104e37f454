import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_flat.py"
SESSION = (ROOT / "tests" / "cases" / "flat_session.txt").read_text()
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]

# each fault: check, session, line to change (its first words), new line, expected text
FAULTS = [
    ("timing", "func_SS", "setup_wns_ps", "setup_wns_ps -12.5", "pending: dta_flat_setup -12.5 ps"),
    ("timing", "shift_FF", "hold_wns_ps", "hold_wns_ps -2.0", "pending: dta_flat_hold -2.0 ps"),
    ("boundary-hold", "func_FF", "boundary_hold_ps u_slice2",
     "boundary_hold_ps u_slice2 -4.3 u_ev_transport2.out_data[3]$_DFF_P_/QN u_slice2/u_queue.input_data[3]$_DFF_P_/D",
     "pending: dta_boundary_hold -4.3 ps worst hold slack across u_slice2"),
    ("boundary-hold", "shift_SS", "boundary_hold_ps u_slice0", "boundary_hold_ps u_slice0 none",
     "no timed path crosses the pins of u_slice0"),
    ("clock", "func_SS", "tap_ps u_slice3", "tap_ps u_slice3 186.0", "pending: dta_tap_spread 25.8 ps"),
    ("clock", "func_FF", "insertion_max_ps", "insertion_max_ps 612.0 u_slice2/u_report.rpt_data[0]$_DFF_P_/CLK",
     "pending: dta_insertion_delay 612.0 ps"),
    ("clock", "func_SS", "insertion_min_ps", "insertion_min_ps 402.0 g_input[1].u_ev_in.port_data[96]$_DFF_P_/CLK",
     "pending: dta_clock_skew 110.0 ps"),
    ("timing", "shift_SS", "unannotated_nets", "unannotated_nets 3 _01234_/Y _01235_/Y _01236_/Y",
     "3 loaded nets of shift_SS.txt have no parasitics"),
    ("clock", "func_FF", "complete", "", "ends early"),
]


def sessions(folder, fault=None):
    for mode, corner in SESSIONS:
        lines = SESSION.replace("mode func", f"mode {mode}").replace("corner SS", f"corner {corner}").split("\n")
        if fault and fault[1] == f"{mode}_{corner}":
            changed = [index for index, line in enumerate(lines) if line.startswith(fault[2])]
            assert len(changed) == 1
            lines[changed[0]] = fault[3]
        (folder / f"{mode}_{corner}.txt").write_text("\n".join(lines))
    return folder


def run(check, folder):
    return subprocess.run([sys.executable, str(CHECK), check, str(folder)], capture_output=True, text=True, cwd=ROOT)


@pytest.mark.parametrize("check", ["timing", "boundary-hold", "clock"])
def test_undamaged_sessions_pass(tmp_path, check):
    result = run(check, sessions(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("fault", FAULTS, ids=[f"{fault[0]}-{fault[2]}" for fault in FAULTS])
def test_fault_is_caught(tmp_path, fault):
    result = run(fault[0], sessions(tmp_path, fault))
    assert result.returncode == 1, result.stdout + result.stderr
    assert fault[4] in result.stdout + result.stderr, result.stdout + result.stderr


def test_missing_session_fails(tmp_path):
    sessions(tmp_path)
    (tmp_path / "shift_FF.txt").unlink()
    result = run("timing", tmp_path)
    assert result.returncode == 1
    assert "shift_FF.txt is missing" in result.stderr
