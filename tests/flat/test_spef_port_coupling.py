# =============================================================================
# test_spef_port_coupling.py
# Port coupling made grounded in a block SPEF
# =============================================================================

import pathlib
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[2]
CASE = REPO / "tests" / "cases" / "flat" / "port_coupling.spef"


def rewrite(tmp_path):
    target = tmp_path / "out.spef"
    result = subprocess.run([sys.executable, str(REPO / "scripts" / "spef_port_coupling.py"), str(CASE), str(target)],
                            capture_output=True, text=True, check=True)
    return result.stdout, target.read_text().splitlines()


def net_caps(lines, net):
    start = lines.index(f"*D_NET {net} " + {"*1": "0.006", "*2": "0.005"}[net])
    end = lines.index("*END", start)
    cap = lines.index("*CAP", start)
    res = lines.index("*RES", start)
    assert cap < res < end
    return [line.split() for line in lines[cap + 1:res]]


def test_port_coupling_grounded_on_own_node(tmp_path):
    stdout, lines = rewrite(tmp_path)
    assert "2 coupling capacitors" in stdout
    assert ["3", "out_valid", "0.003"] in net_caps(lines, "*1")
    assert ["1", "*2:1", "0.003"] in net_caps(lines, "*2")


def test_internal_coupling_and_totals_kept(tmp_path):
    _, lines = rewrite(tmp_path)
    assert ["4", "*1:1", "*2:2", "0.001"] in net_caps(lines, "*1")
    assert ["2", "*2:2", "*1:1", "0.001"] in net_caps(lines, "*2")
    for net, total in (("*1", 0.006), ("*2", 0.005)):
        assert abs(sum(float(fields[-1]) for fields in net_caps(lines, net)) - total) < 1e-12


def test_everything_outside_the_caps_unchanged(tmp_path):
    _, lines = rewrite(tmp_path)
    original = CASE.read_text().splitlines()
    assert len(lines) == len(original)
    changed = [index for index, (old, new) in enumerate(zip(original, lines)) if old != new]
    assert [original[index].split()[0] for index in changed] == ["3", "1"]
