import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "ir_sum.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run(*levels, limit=None):
    command = [sys.executable, SCRIPT]
    for level, case in levels:
        command += ["--level", f"{level}={os.path.join(CASES, case)}"]
    if limit is not None:
        command += ["--limit", str(limit)]
    return subprocess.run(command, capture_output=True, text=True)


def test_sum_under_limit():
    result = run(("mfib_shard", "ir_shard.json"), ("mfib", "ir_top.json"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2.252%" in result.stdout
    assert "CHECK IR SUM PASS" in result.stdout


def test_sum_over_limit():
    result = run(("mfib_shard", "ir_shard_high.json"), ("mfib", "ir_top.json"))
    assert result.returncode == 1
    assert "2.570% is over 2.5%" in result.stdout


def test_limit_is_taken():
    result = run(("mfib_shard", "ir_shard.json"), ("mfib", "ir_top.json"), limit=2.2)
    assert result.returncode == 1
    assert "over 2.2%" in result.stdout


def test_missing_report():
    result = run(("mfib_shard", "ir_shard.json"), ("mfib", "ir_no_such_report.json"))
    assert result.returncode == 1
    assert "mfib" in result.stdout and "no sign-off report" in result.stdout


def test_missing_figure():
    result = run(("mfib_shard", "ir_shard.json"), ("mfib", "ir_top_no_figure.json"))
    assert result.returncode == 1
    assert "gives no ir_drop_pct" in result.stdout


def test_figure_not_a_number():
    result = run(("mfib_shard", "ir_shard.json"), ("mfib", "ir_top_text.json"))
    assert result.returncode == 1
    assert "gives no ir_drop_pct" in result.stdout


def test_check_not_run():
    result = run(("mfib_shard", "ir_shard.json"), ("mfib", "ir_top_not_run.json"))
    assert result.returncode == 1
    assert "was not run" in result.stdout


def test_cut_report():
    result = run(("mfib_shard", "ir_shard.json"), ("mfib", "ir_top_cut.json"))
    assert result.returncode == 1
    assert "is not JSON" in result.stdout


def test_report_of_another_level():
    result = run(("mfib_shard", "ir_shard.json"), ("mfib", "ir_shard.json"))
    assert result.returncode == 1
    assert "is the report of 'mfib_shard'" in result.stdout


def test_level_given_twice():
    result = run(("mfib_shard", "ir_shard.json"), ("mfib_shard", "ir_shard.json"))
    assert result.returncode != 0
    assert "given twice" in result.stderr
