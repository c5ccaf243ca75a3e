"""Unknown-output check through reset, on a small stand-in for mfib."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "xstate_sim.py"


def run_check(out, *sources, extra=()):
    command = [sys.executable, str(SCRIPT), "--out", str(out), *extra]
    for source in sources:
        command += ["--source", str(source)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def test_reset_stand_in_passes(tmp_path):
    code, output = run_check(tmp_path / "out", CASES / "xstate_mfib.sv")
    assert code == 0, output
    assert "E1 5, R1 13, reset cycles 8, ready due 276" in output
    assert "lookups taken 16" in output
    assert output.rstrip().endswith("XSTATE PASS")


def test_unreset_valid_fails(tmp_path):
    code, output = run_check(tmp_path / "out", CASES / "xstate_unreset.sv")
    assert code == 1
    assert "res2_valid is x after" in output
    assert "from edge 8 on, the first 8" in output
    assert "XSTATE FAIL" in output


def test_late_ready_fails(tmp_path):
    text = (CASES / "xstate_mfib.sv").read_text()
    path = tmp_path / "mfib.sv"
    path.write_text(text.replace("9'd261", "9'd262"))
    code, output = run_check(tmp_path / "out", path)
    assert code == 1
    assert "req0_ready is 0 after edge 276 (R1 + 263)" in output


def test_short_run_fails(tmp_path):
    code, output = run_check(tmp_path / "out", CASES / "xstate_mfib.sv", extra=("--after", "5"))
    assert code == 1
    assert "lookups taken" in output
    assert "XSTATE FAIL" in output


def test_compile_error_fails(tmp_path):
    path = tmp_path / "mfib.sv"
    path.write_text((CASES / "xstate_mfib.sv").read_text().replace("endmodule", ""))
    code, output = run_check(tmp_path / "out", path)
    assert code == 1
    assert "iverilog failed" in output
