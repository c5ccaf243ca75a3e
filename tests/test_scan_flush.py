"""Scan flush check on small netlists of kit cells."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "scan_flush.py"


def run_check(out, top, netlists, simulator="icarus"):
    command = [sys.executable, str(SCRIPT), "--top", top, "--simulator", simulator, "--out", str(out)]
    for netlist in netlists:
        command += ["--netlist", str(netlist)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout


def block_copy(tmp_path, old, new):
    text = (CASES / "scan_block.v").read_text()
    assert old in text
    path = tmp_path / "scan_block.v"
    path.write_text(text.replace(old, new))
    return path


def test_block_passes(tmp_path):
    code, output = run_check(tmp_path / "out", "scan_block", [CASES / "scan_block.v"])
    assert code == 0, output
    assert "chain 0: 4 flops, inverting" in output
    assert "chain 0: 68 bits compared, 0 wrong" in output
    assert output.rstrip().endswith("SCAN FLUSH PASS")


def test_top_passes_through_blocks(tmp_path):
    code, output = run_check(tmp_path / "out", "scan_top", [CASES / "scan_top.v", CASES / "scan_block.v"])
    assert code == 0, output
    assert "11 flops, 11 of them scan flops, 0 latches, 10 scan enable pins on scan_en" in output
    assert "chain 0: 6 flops, inverting" in output
    assert "chain 1: 5 flops, inverting" in output
    assert "SCAN FLUSH PASS" in output


def test_top_passes_in_verilator(tmp_path):
    code, output = run_check(tmp_path / "out", "scan_top", [CASES / "scan_top.v", CASES / "scan_block.v"],
                             simulator="verilator")
    assert code == 0, output
    assert "2 chains, 11 flops, 76 shift cycles, 141 bits compared" in output


def test_swapped_scan_inputs_fail(tmp_path):
    # f1 and f3 exchange their scan inputs, which cuts f1 and f2 out into a loop.
    text = (CASES / "scan_block.v").read_text()
    text = text.replace(".SI(q0));", ".SI(swap_a));").replace(".SI(q2_n));", ".SI(q0));")
    path = tmp_path / "scan_block.v"
    path.write_text(text.replace(".SI(swap_a));", ".SI(q2_n));"))
    code, output = run_check(tmp_path / "out", "scan_block", [path])
    assert code == 1
    assert "2 flops are in no chain: f1$_DFF_P_ f2$_DFF_P_" in output
    assert "SCAN FLUSH FAIL" in output


def test_broken_chain_fails(tmp_path):
    path = block_copy(tmp_path, ".SI(q1_hold));", ".SI(d3));")
    code, output = run_check(tmp_path / "out", "scan_block", [path])
    assert code == 1
    assert "chain 0 does not reach scan_out: chain stops at scan_block/g3 (NAND2x1_ASAP7_75t_R)" in output


def test_scan_enable_off_fails(tmp_path):
    path = block_copy(tmp_path, ".SE(se),\n    .SI(scan_in));", ".SE(zero),\n    .SI(scan_in));")
    code, output = run_check(tmp_path / "out", "scan_block", [path])
    assert code == 1
    assert "SE comes from TIELOx1_ASAP7_75t_L tie, not from scan_en" in output


def test_stopped_clock_fails_in_simulation(tmp_path):
    # The chain traces whole, so only the shift shows that f2 never takes a bit.
    path = block_copy(tmp_path, ".CLK(gclk),\n    .QN(q2),", ".CLK(zero),\n    .QN(q2),")
    code, output = run_check(tmp_path / "out", "scan_block", [path])
    assert code == 1
    assert "chain 0: 4 flops, inverting" in output
    assert "chain 0: 68 bits compared, 68 wrong" in output
    assert "SCAN FLUSH FAIL" in output


def test_unparsed_statement_fails(tmp_path):
    path = block_copy(tmp_path, "endmodule", " assign y = a & b;\nendmodule")
    code, output = run_check(tmp_path / "out", "scan_block", [path])
    assert code == 1
    assert "expected ';', found '&'" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run_check(tmp_path / "out", "scan_block", [tmp_path / "none.v"])
    assert code == 1
    assert "none.v not found" in output
