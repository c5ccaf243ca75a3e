import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "banned_cells.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run(*netlists, banned="banned_list.txt"):
    command = [sys.executable, SCRIPT, "--banned", os.path.join(CASES, banned)]
    command += [os.path.join(CASES, netlist) for netlist in netlists]
    return subprocess.run(command, capture_output=True, text=True)


def fails_with(result, text):
    """The check failed and said why on its error output."""
    assert result.returncode == 1, result.stdout + result.stderr
    assert text in result.stderr
    assert "PASS" not in result.stdout


def counts(output):
    found = {}
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("  ") and len(fields) == 2:
            found[fields[0]] = int(fields[1])
    return found


def verdict(result):
    """Exit status and last line of the check."""
    return result.returncode, result.stdout.splitlines()[-1]


def test_clean_netlist_passes():
    result = run("banned_clean.v")
    assert verdict(result) == (0, "CHECK BANNED CELLS PASS: banned cells in 0 of 1 netlists"), result.stderr
    assert "banned_clean.v: 0 banned instances" in result.stdout


def test_banned_cells_fail():
    result = run("banned_dirty.v")
    assert verdict(result) == (1, "CHECK BANNED CELLS FAIL: banned cells in 1 of 1 netlists"), result.stderr
    assert counts(result.stdout) == {"BUFx2_ASAP7_75t_R": 2, "AOI22xp5_ASAP7_75t_L": 1}
    assert "banned_dirty.v: 3 banned instances" in result.stdout


def test_each_netlist_is_judged():
    result = run("banned_clean.v", "banned_dirty.v")
    assert verdict(result) == (1, "CHECK BANNED CELLS FAIL: banned cells in 1 of 2 netlists"), result.stderr


def test_unparsed_netlist():
    fails_with(run("banned_clean.v", "banned_unparsed.v"), "banned_unparsed.v:6: unparsed statement")


def test_missing_netlist():
    fails_with(run("banned_no_such_netlist.v"), "banned_no_such_netlist.v")


def test_list_with_two_names_on_a_line():
    fails_with(run("banned_clean.v", banned="banned_list_two_on_a_line.txt"), "is not one cell name")


def test_empty_list():
    fails_with(run("banned_clean.v", banned="banned_list_empty.txt"), "no banned cell listed")
