import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "checks" / "verdicts.py"


def run(tmp_path, verdicts):
    folders = []
    for name, value in verdicts.items():
        folder = tmp_path / name
        folder.mkdir()
        if value is not None:
            (folder / "report.json").write_text(json.dumps({"verdict": value}))
        folders.append(str(folder))
    result = subprocess.run([sys.executable, str(SCRIPT), *folders], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_all_pass(tmp_path):
    code, out = run(tmp_path, {"dmap_slice": "PASS", "dmap_top": "PASS"})
    assert code == 0
    assert out.count("SIGNOFF PASS") == 2


def test_open_is_not_signed_off(tmp_path):
    code, out = run(tmp_path, {"dmap_slice": "PASS", "dmap_top_revb": "OPEN"})
    assert code == 1
    assert "dmap_top_revb" in out and "SIGNOFF OPEN" in out


def test_partial_fail_and_unknown(tmp_path):
    code, out = run(tmp_path, {"partial": "PARTIAL", "failed": "FAIL", "odd": "DONE"})
    assert code == 1
    assert "SIGNOFF PARTIAL" in out and "SIGNOFF FAIL" in out and "unknown verdict" in out


def test_missing_report_fails(tmp_path):
    code, out = run(tmp_path, {"dmap_slice": None})
    assert code == 1
    assert "SIGNOFF FAIL" in out and "no report.json" in out


def test_unreadable_report_fails(tmp_path):
    folder = tmp_path / "dmap_top"
    folder.mkdir()
    (folder / "report.json").write_text("{not json")
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "unreadable" in result.stdout


def test_no_run_named_fails():
    result = subprocess.run([sys.executable, str(SCRIPT)], capture_output=True, text=True)
    assert result.returncode == 1
