import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "frozen_except.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run(tmp_path, final):
    out = tmp_path / "except.toml"
    command = [sys.executable, SCRIPT,
               "--frozen", os.path.join(CASES, "frozen_except_frozen.def"),
               "--first", os.path.join(CASES, "frozen_except_first.def"),
               "--final", os.path.join(CASES, final),
               "--first-except", os.path.join(CASES, "frozen_except_first.toml"),
               "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True), out


def test_groups_each_moved_cell_by_its_round(tmp_path):
    result, out = run(tmp_path, "frozen_except_final.def")
    assert result.returncode == 0, result.stderr
    assert out.read_text() == (
        "[frozen]\n"
        "except = [\n"
        "    # next drive: BUFx2_ASAP7_75t_R\n"
        '    "u_a.x1",\n'
        "    # register moved beside its clock leaf by a later round\n"
        '    "u_a.r[1]",\n'
        "    # resized by a later round's repair\n"
        '    "u_a.x2",\n'
        "]\n")
    assert "3 cells listed" in result.stdout


def test_fails_on_a_moved_unchanged_cell_and_a_missing_one(tmp_path):
    result, out = run(tmp_path, "frozen_except_final_bad.def")
    assert result.returncode != 0
    assert "u_b\\/x3 (INVx1_ASAP7_75t_R) moved with its cell unchanged" in result.stderr
    assert "u_a\\/x1 (BUFx2_ASAP7_75t_R) is missing" in result.stderr
    assert not out.exists()


def test_fails_on_an_unparsed_component(tmp_path):
    result, out = run(tmp_path, "frozen_except_final_unparsed.def")
    assert result.returncode != 0
    assert "unparsed component" in result.stderr
    assert not out.exists()
