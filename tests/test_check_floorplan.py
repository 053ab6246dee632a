import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
TURNED = ROOT / "tests" / "cases" / "bank_sram_r90.def"


def run_macro_check(def_file):
    return subprocess.run(
        [sys.executable, str(CHECK), "--level", "bank", "--def", str(def_file), "--only", "macros"],
        capture_output=True, text=True)


def test_sram_turned_r90_fails():
    result = run_macro_check(TURNED)
    assert result.returncode == 1
    assert "FAIL macros:orient/u_lane0.u_partial.u_ram0.u_macro: R90" in result.stdout


def test_same_srams_upright_pass(tmp_path):
    upright = tmp_path / "bank_sram_upright.def"
    upright.write_text(TURNED.read_text().replace("( 60528 70080 ) W ;", "( 60528 70080 ) FN ;"))
    result = run_macro_check(upright)
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout
