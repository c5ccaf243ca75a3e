import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
CASES = os.path.join(ROOT, "tests", "cases")
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBS = [
    os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"),
    os.path.join(LIB_DIR, "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"),
]


def environment(**names):
    env = dict(os.environ, SDC_LIBS=" ".join(LIBS), SDC_NETLIST=os.path.join(CASES, "sdc_tiny.v"),
               SDC_LEVEL="tiny", SDC_SPEF="", SDC_MODE="func", SDC_CORNER="slow")
    env.pop("SDC_ODB", None)
    env.update(names)
    return env


def sta(script, log, **names):
    with open(log, "w") as handle:
        return subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, script)],
                              env=environment(**names), stdout=handle, stderr=subprocess.STDOUT).returncode


@pytest.fixture
def written(tmp_path):
    """The small design's constraints written plain, with the writer's port slacks."""
    out = tmp_path / "tiny_func_slow.sdc"
    code = sta("sdc_write.tcl", tmp_path / "write.log", SDC_SOURCE=os.path.join(CASES, "sdc_tiny.sdc"), SDC_OUT=str(out))
    assert code == 0, (tmp_path / "write.log").read_text()
    return out


def read_back(sdc, slacks):
    log = str(sdc) + ".log"
    sta("sdc_readback.tcl", log, SDC_FILE=str(sdc))
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, "sdc_compare.py"), str(slacks),
                           str(sdc) + ".readback", log], capture_output=True, text=True)


def test_written_file_reads_back(written):
    text = written.read_text()
    assert "source" not in text
    assert "-reference_pin [get_pins {u_first/CLK}]" in text
    result = read_back(written, str(written) + ".slacks")
    assert result.returncode == 0, result.stdout
    assert "SDC READBACK PASS: 3 ports timed" in result.stdout


def test_file_that_sources_fails(written, tmp_path):
    mode_sdc = tmp_path / "sdc_tiny.sdc"
    shutil.copy(os.path.join(CASES, "sdc_tiny.sdc"), mode_sdc)
    result = read_back(mode_sdc, str(written) + ".slacks")
    assert result.returncode == 1
    assert "sources /opt/signoff/sdc.tcl" in result.stdout


def test_other_budget_fails(written, tmp_path):
    other = tmp_path / "other.sdc"
    other.write_text(written.read_text().replace("set_input_delay 360.0000", "set_input_delay 300.0000"))
    result = read_back(other, str(written) + ".slacks")
    assert result.returncode == 1
    assert "din: slack" in result.stdout


def test_unmatched_name_fails(written, tmp_path):
    unmatched = tmp_path / "unmatched.sdc"
    unmatched.write_text(written.read_text() + "set_false_path -from [get_ports nothere]\n")
    result = read_back(unmatched, str(written) + ".slacks")
    assert result.returncode == 1
    assert "port 'nothere' not found" in result.stdout


def test_unparsed_table_fails(written, tmp_path):
    broken = tmp_path / "broken.slacks"
    broken.write_text(open(str(written) + ".slacks").read() + "din 1.0\n")
    result = read_back(written, broken)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout
