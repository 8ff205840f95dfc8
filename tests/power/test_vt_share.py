# =============================================================================
# test_vt_share.py
# Threshold-voltage mix script against generated netlists
# =============================================================================

import pathlib
import subprocess
import sys

import vt_cases

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "vt_share.py"


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_committed_cases_are_current():
    for name, text in vt_cases.CASES.items():
        assert (ROOT / "tests" / "cases" / name).read_text() == text, name


def test_share_at_limit_passes():
    code, output = run(ROOT / "tests" / "cases" / "vt_share_limit.v")
    assert code == 0, output
    assert "slvt_share_pct 28.00 (limit 28, 100 standard cells)" in output
    assert "DECAP 4, FILLER 50, TAPCELL 6" in output
    assert "fakeregfile_128x64 1, vcvt_tile 1" in output
    assert "VT SHARE PASS" in output


def test_share_over_limit_fails():
    code, output = run(ROOT / "tests" / "cases" / "vt_share_slvt.v")
    assert code == 1, output
    assert "slvt_share_pct 29.00" in output
    assert "VT SHARE FAIL: SLVT share 29.00% exceeds 28%" in output


def test_unrecognised_cell_fails(tmp_path):
    path = tmp_path / "unknown.v"
    path.write_text(vt_cases.netlist("unknown", 50, 50, 0, extra=["INVx1_ASAP7_75t_SRAM", "my_cell"]))
    code, output = run(path)
    assert code == 1, output
    assert "unrecognised cells INVx1_ASAP7_75t_SRAM (1), my_cell (1)" in output


def test_no_standard_cell_fails(tmp_path):
    path = tmp_path / "empty.v"
    path.write_text(vt_cases.netlist("empty", 0, 0, 0, vt_cases.PHYSICAL, ["vcvt_tile"]))
    code, output = run(path)
    assert code == 1, output
    assert "VT SHARE FAIL: no standard cell counted" in output


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "broken.v"
    path.write_text("module broken (a);\n input a;\n always @(a) begin end\nendmodule\n")
    code, output = run(path)
    assert code == 1, output
    assert "VT SHARE FAIL" in output
