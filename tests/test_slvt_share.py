import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "slvt_share.py")
CASES = os.path.join(ROOT, "tests", "cases")
LEF = os.path.join(CASES, "slvt_cells.lef")


def run(top, *netlists, limit=None):
    command = [sys.executable, SCRIPT, "--top", top, "--lef", LEF]
    command += [os.path.join(CASES, netlist) for netlist in netlists]
    if limit is not None:
        command += ["--limit", str(limit)]
    return subprocess.run(command, capture_output=True, text=True)


def rows(output):
    found = {}
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[-1] in ("PASS", "FAIL") and not line.startswith("CHECK"):
            label = line[:34].strip()
            found[label] = fields[-8:]
    return found


def test_levels_and_whole_design():
    result = run("top", "slvt_block.v", "slvt_top.v")
    assert result.returncode == 0, result.stdout + result.stderr
    table = rows(result.stdout)
    assert table["blk"] == ["9", "5", "3", "1", "11.11", "13.33", "4", "PASS"]
    assert table["top own cells"] == ["7", "4", "2", "1", "14.29", "8.33", "1", "PASS"]
    assert table["whole (top + 2 x blk)"] == ["25", "14", "8", "3", "12.00", "11.90", "9", "PASS"]
    assert "2 x sram_16x8" in result.stdout
    assert "CHECK SLVT PASS" in result.stdout


def test_too_many_slvt_cells():
    result = run("top", "slvt_block.v", "slvt_top_over.v")
    assert result.returncode == 1
    table = rows(result.stdout)
    assert table["top own cells"][-1] == "FAIL"
    assert table["whole (top + 2 x blk)"][4:] == ["29.63", "27.27", "8", "FAIL"]
    assert "CHECK SLVT FAIL" in result.stdout


def test_share_at_the_limit_passes():
    result = run("edge_level", "slvt_edge.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert rows(result.stdout)["edge_level"][4] == "28.00"


def test_limit_is_taken():
    result = run("edge_level", "slvt_edge.v", limit=27.9)
    assert result.returncode == 1
    assert "CHECK SLVT FAIL" in result.stdout


def test_unknown_cell():
    result = run("blk", "slvt_unknown_cell.v")
    assert result.returncode == 1
    assert "HAxp5_ASAP7_75t_L of blk is in no LEF" in result.stderr


def test_unparsed_statement():
    result = run("blk", "slvt_unparsed.v")
    assert result.returncode == 1
    assert "slvt_unparsed.v:6: unparsed statement" in result.stderr


def test_missing_netlist():
    result = run("top", "slvt_block.v", "slvt_no_such_netlist.v")
    assert result.returncode == 1
    assert "slvt_no_such_netlist.v" in result.stderr


def test_top_module_missing():
    result = run("mfib", "slvt_block.v")
    assert result.returncode == 1
    assert "module mfib is in none of the netlists" in result.stderr
