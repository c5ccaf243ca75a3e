import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "flat_spef.py")
CASES = os.path.join(ROOT, "tests", "cases")


def run(tmp_path, top, block, instances):
    command = [sys.executable, SCRIPT, "--top", os.path.join(CASES, top), "--block", os.path.join(CASES, block),
               "--top-out", str(tmp_path / "top.spef"), "--block-out", str(tmp_path / "block.spef")]
    for instance in instances:
        command += ["--instance", instance]
    return subprocess.run(command, capture_output=True, text=True)


def net(text, name):
    start = text.index(f"*D_NET {name} ")
    return text[start:text.index("*END", start)].splitlines()


def test_crossing_nets_take_the_block_part(tmp_path):
    result = run(tmp_path, "flat_top.spef", "flat_block.spef", ["u_b0"])
    assert result.returncode == 0, result.stderr
    top = (tmp_path / "top.spef").read_text()
    lines = net(top, "a")
    assert lines[0] == "*D_NET a 3.5"
    assert "*I u_b0/u_core\\/inv0:A I *D INVx1_ASAP7_75t_R" in lines
    assert not any("u_b0:in" in line for line in lines)
    assert "3 a:2 0.4" in lines
    assert "5 a:3 u_b0/n1:2 0.1" in lines
    assert "2 a:1 a:2 0.2" in lines
    assert "3 a:2 a:3 0.02" in lines
    lines = net(top, "y")
    assert "*I u_b0/buf0:Y O *D BUFx2_ASAP7_75t_R" in lines
    assert "3 u_b0/buf0:Y y:3 0.005" in lines


def test_block_keeps_its_inner_nets(tmp_path):
    result = run(tmp_path, "flat_top.spef", "flat_block.spef", ["u_b0"])
    assert result.returncode == 0, result.stderr
    block = (tmp_path / "block.spef").read_text()
    assert "*D_NET *3 0.0021" in block
    assert "*D_NET *1 " not in block and "*D_NET *2 " not in block
    assert "*4 u_core/inv0" in block


def test_instance_not_given(tmp_path):
    result = run(tmp_path, "flat_top_unlisted.spef", "flat_block.spef", ["u_b0"])
    assert result.returncode == 1
    assert "u_b1 is a blk but not one of the instances given" in result.stderr


def test_instance_not_reached(tmp_path):
    result = run(tmp_path, "flat_top.spef", "flat_block.spef", ["u_b0", "u_b7"])
    assert result.returncode == 1
    assert "no net reaches u_b7" in result.stderr


def test_reduced_nets_refused(tmp_path):
    result = run(tmp_path, "flat_top.spef", "flat_block_reduced.spef", ["u_b0"])
    assert result.returncode == 1
    assert "*R_NET is not supported" in result.stderr
