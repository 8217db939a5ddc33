import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "checks" / "check_schedule.py"


def run_check(document, *options):
    return subprocess.run([sys.executable, str(CHECK), *options, str(document)], capture_output=True, text=True)


# sAx reads Sx at t = 14, after the next start, from its operand buffer copy
def test_specification_passes(document=ROOT / "doc" / "specification.rst"):
    result = run_check(document, "--port-copy", "sx")
    print(result.stdout, end="")
    assert result.returncode == 0
    assert "schedule length 44" in result.stdout


def test_bad_table_fails():
    result = run_check(ROOT / "tests" / "cases" / "schedule_bad.rst")
    print(result.stdout, end="")
    assert result.returncode == 1
    assert "U at t = 19 reads xU" in result.stdout
    assert "unit 0 uses residue 4 twice" in result.stdout
    assert "sCz at t = 27 reads the port register" in result.stdout


if __name__ == "__main__":
    if len(sys.argv) > 1:
        test_specification_passes(Path(sys.argv[1]))
    else:
        test_specification_passes()
    test_bad_table_fails()
    print("schedule tests passed")
