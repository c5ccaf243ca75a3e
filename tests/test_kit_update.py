import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "kit_update.py")
CASES = os.path.join(ROOT, "tests", "cases")
PLATFORM = os.path.join(CASES, "kit_platform")
FACTORS = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}


def run(platform, out, *extra):
    command = [sys.executable, SCRIPT, "--platform", platform, "--out", str(out), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def fails_with(result, text):
    """The update stopped and said why on its error output."""
    assert result.returncode == 1, result.stdout + result.stderr
    assert text in result.stderr


def platform_with(tmp_path, relative, case):
    """The small platform, copied, with one file replaced by a case."""
    platform = tmp_path / "platform"
    shutil.copytree(PLATFORM, platform)
    shutil.copyfile(os.path.join(CASES, case), platform / relative)
    return str(platform)


def rc_values(path):
    """{layer or estimate: capacitance} of a layer RC script."""
    values = {}
    with open(path) as rc:
        for line in rc:
            words = line.split()
            if words and words[0] in ("set_layer_rc", "set_wire_rc") and "-capacitance" in words:
                key = words[words.index("-layer") + 1] if "-layer" in words else words[1]
                values[key] = float(words[words.index("-capacitance") + 1])
    return values


def rules_rows(path):
    """(metal, section, row fields) of every table row of extraction rules."""
    rows = []
    metal = kind = None
    table = False
    with open(path) as rules:
        for line in rules:
            words = line.split()
            if words[:1] == ["Metal"]:
                metal, kind = int(words[1]), words[2] if len(words) != 6 else "OVERUNDER"
            elif words[:2] in (["DIST", "count"], ["END", "DIST"]):
                table = words[0] == "DIST"
            elif table:
                rows.append((metal, kind, [float(word) for word in words]))
    return rows


def test_small_platform(tmp_path):
    out = tmp_path / "kit_update"
    result = run(PLATFORM, out)
    assert result.returncode == 0, result.stdout + result.stderr
    with open(out / "banned_cells.txt") as listing:
        banned = listing.read().split()
    assert banned == sorted([
        "INVxp33_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R",
        "INVxp33_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2xp5_ASAP7_75t_L", "NOR2xp33_ASAP7_75t_L",
        "AOI22xp5_ASAP7_75t_R", "OAI211xp5_ASAP7_75t_R", "OAI31xp33_ASAP7_75t_R",
        "AOI22xp5_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L"])
    with open(out / "banned_cells.mk") as include:
        assert f"KIT_DONT_USE = {' '.join(banned)}\n" in include.read()
    with open(out / "summary.json") as summary_file:
        summary = json.load(summary_file)
    assert summary["banned"]["smallest_drive"]["count"] == 8
    assert summary["banned"]["four_input_aoi_oai"]["count"] == 5
    assert summary["banned"]["total"] == 13
    assert summary["flavours"] == ["L", "R"]
    assert summary["platform_settings_naming_banned_cells"] == [
        "config.mk:5: MIN_BUF_CELL_AND_PORTS names BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_R"]
    assert "banned cells in all: 13" in result.stdout


def test_layer_rc_raised(tmp_path):
    out = tmp_path / "kit_update"
    result = run(PLATFORM, out, "--layer-rc", os.path.join(CASES, "kit_layer_rc.tcl"))
    assert result.returncode == 0, result.stdout + result.stderr
    before = rc_values(os.path.join(PLATFORM, "setRC.tcl"))
    after = rc_values(out / "kit_platform" / "setRC.tcl")
    for layer, factor in FACTORS.items():
        assert after[layer] == pytest.approx(before[layer] * factor)
    assert after["M8"] == before["M8"]
    assert after["-signal"] == pytest.approx(before["-signal"] * 1.10)
    assert after["-clock"] == pytest.approx(before["-clock"] * 1.10)
    with open(out / "kit_platform" / "setRC.tcl") as rc:
        assert "set_layer_rc -via V7 -resistance 8.20E-03\n" in rc.read()
    with open(out / "kit_layer_rc.tcl") as copy:
        text = copy.read()
    assert f"source {out / 'kit_platform' / 'setRC.tcl'}\n" in text
    assert "set_layer_rc -layer M3 -resistance 3.6e-2 -capacitance 0.275\n" in text
    assert "set_layer_rc -layer M8 -resistance 8.4e-3\n" in text


def test_rules_capacitance_raised(tmp_path):
    out = tmp_path / "kit_update"
    result = run(PLATFORM, out)
    assert result.returncode == 0, result.stdout + result.stderr
    before = rules_rows(os.path.join(PLATFORM, "rcx_patterns.rules"))
    after = rules_rows(out / "kit_platform" / "rcx_patterns.rules")
    assert [(metal, kind) for metal, kind, _ in before] == [(metal, kind) for metal, kind, _ in after]
    raised = set()
    for (metal, kind, old), (_, _, new) in zip(before, after):
        factor = FACTORS.get(f"M{metal}") if kind != "RESOVER" else None
        assert new[0] == old[0] and new[3] == old[3]
        assert new[1:3] == pytest.approx([value * (factor or 1) for value in old[1:3]])
        if factor and any(old[1:3]):
            raised.add(metal)
    assert raised == {1, 2, 3, 4, 5, 6, 7}
    with open(out / "summary.json") as summary_file:
        rules = json.load(summary_file)["extraction_rules"]
    assert rules["M2"] == {"factor": 1.1, "tables": 3, "values": 9}
    assert "M8" not in rules


def test_liberty_cell_without_area(tmp_path):
    platform = platform_with(tmp_path, "lib/NLDM/kit_cells_RVT_TT.lib", "kit_no_area.lib")
    fails_with(run(platform, tmp_path / "kit_update"), "cell NAND2xp33_ASAP7_75t_R has no area")
    assert not os.path.exists(tmp_path / "kit_update")


def test_rc_line_not_understood(tmp_path):
    platform = platform_with(tmp_path, "setRC.tcl", "kit_bad_setRC.tcl")
    fails_with(run(platform, tmp_path / "kit_update"), "setRC.tcl:3: set_layer_rc option '-cap' is not understood")


def test_rules_section_not_understood(tmp_path):
    platform = platform_with(tmp_path, "rcx_patterns.rules", "kit_bad_rules.rules")
    fails_with(run(platform, tmp_path / "kit_update"),
               "rcx_patterns.rules:16: section 'Metal 1 SIDEOVER' is not understood")


def test_rules_table_shorter_than_its_count(tmp_path):
    platform = platform_with(tmp_path, "rcx_patterns.rules", "kit_platform/rcx_patterns.rules")
    rules = os.path.join(platform, "rcx_patterns.rules")
    with open(rules) as rules_file:
        text = rules_file.read()
    with open(rules, "w") as rules_file:
        rules_file.write(text.replace("0.036 0 2.0e-05 0.0156\n", "", 1))
    fails_with(run(platform, tmp_path / "kit_update"), "is not four numbers")


def test_output_folder_of_another_kind_is_kept(tmp_path):
    out = tmp_path / "kept"
    out.mkdir()
    (out / "notes.txt").write_text("not a kit update\n")
    fails_with(run(PLATFORM, out), "holds no kit update")
    assert (out / "notes.txt").exists()


def test_installed_platform(tmp_path):
    # The flow's own default where FLOW_HOME is unset, as in flow/kit.mk;
    # no installed platform there fails the test
    platform = os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7")
    out = tmp_path / "kit_update"
    result = run(platform, out, "--layer-rc", os.path.join(ROOT, "flow", "mfib", "layer_rc.tcl"))
    assert result.returncode == 0, result.stdout + result.stderr
    with open(out / "summary.json") as summary_file:
        summary = json.load(summary_file)
    assert summary["flavours"] == ["L", "R", "SL"]
    by_drive = summary["banned"]["smallest_drive"]["cells"]
    assert sorted(cell for cell in by_drive if cell.endswith("_R")) == [
        "BUFx2_ASAP7_75t_R", "INVxp33_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R"]
    by_inputs = summary["banned"]["four_input_aoi_oai"]["cells"]
    assert all(entry["inputs"] == 4 for entry in by_inputs.values())
    assert "AOI22xp5_ASAP7_75t_SL" in by_inputs and "AOI21xp5_ASAP7_75t_SL" not in by_inputs
    assert set(summary["extraction_rules"]) == set(FACTORS)
    assert os.path.islink(out / "asap7" / "config.mk")
