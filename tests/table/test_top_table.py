# =============================================================================
# test_top_table.py
# Top run table from small session files
# =============================================================================

import pathlib
import shutil
import subprocess
import sys

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]
CASES = REPO / "tests" / "cases" / "top_table"
STAGES = ("before_repair", "global_route", "eco_input")


def make_run(folder):
    out = folder / "out"
    run = folder / "run"
    out.mkdir()
    run.mkdir()
    for stage in STAGES:
        for corner in ("FF", "TT", "SS"):
            source = "late.tsv" if stage == "eco_input" else "early.tsv"
            shutil.copy(CASES / source, out / f"{stage}_{corner}.tsv")
    shutil.copy(CASES / "cells.txt", out / "cells.txt")
    shutil.copy(CASES / "eco.log", run / "eco.log")
    return out, run


def render(out, run, *extra):
    return subprocess.run([sys.executable, str(REPO / "scripts" / "top_table.py"), "--out", str(out),
                           "--run", str(run), "--stages", *STAGES, *extra],
                          capture_output=True, text=True)


def test_good_run(tmp_path):
    out, run = make_run(tmp_path)
    result = render(out, run)
    assert result.returncode == 0, result.stderr
    text = result.stdout
    # One endpoint within 60 ps fell 11.5 ps, the other stayed beyond it
    assert "11.5 / 11.5 / 11.5 (1)" in text
    assert "7.0 / 7.0 / 7.0 (1)" in text
    assert "-2.0 (1)" in text
    assert "sram_inputs     1" in text
    assert "mixed           1" in text
    assert "total           2" in text
    # Lead of the registers' mean on the SRAM pins and the port skew
    assert "20.0" in text and "10.0 (2)" in text
    assert "hold buffers placed       3" in text
    assert "routing iterations        2" in text
    assert "violations after routing  0" in text


def test_unparsed_line(tmp_path):
    out, run = make_run(tmp_path)
    with open(out / "eco_input_TT.tsv", "a") as handle:
        handle.write("hold\ttop_registers\tr9/D\tnot-a-number\n")
    result = render(out, run)
    assert result.returncode == 1
    assert "eco_input_TT.tsv:17: unparsed line" in result.stderr


@pytest.mark.parametrize("row", ["registers", "port_skew", "sram_input_setup", "clock_buffers"])
def test_missing_row(tmp_path, row):
    out, run = make_run(tmp_path)
    path = out / "global_route_SS.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith(row + "\t")))
    result = render(out, run)
    assert result.returncode == 1
    assert f"no {row} row" in result.stderr


def test_missing_session(tmp_path):
    out, run = make_run(tmp_path)
    (out / "before_repair_FF.tsv").unlink()
    result = render(out, run)
    assert result.returncode == 1
    assert "before_repair_FF.tsv does not exist" in result.stderr


def test_missing_power_line(tmp_path):
    out, run = make_run(tmp_path)
    power = tmp_path / "power"
    power.mkdir()
    (power / "breakdown.log").write_text("breakdown workload tt top_own clock internal 1 switching 1 "
                                         "leakage 0 total 2\n")
    result = render(out, run, "--power", str(power))
    assert result.returncode == 1
    assert "no idle tt top_own clock line" in result.stderr


def test_unfinished_eco(tmp_path):
    out, run = make_run(tmp_path)
    (run / "eco.log").write_text("eco: 8647 top endpoints within 100 ps of hold flat at FF\n")
    result = render(out, run)
    assert result.returncode == 0, result.stderr
    assert "no result line in eco.log (not finished)" in result.stdout
