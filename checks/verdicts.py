"""Print each sign-off run's verdict and pass only when every one is SIGNOFF PASS."""

import json
import sys
from pathlib import Path


def verdict(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        return "FAIL", "no report.json, the run did not end"
    try:
        value = json.loads(report.read_text())["verdict"]
    except (ValueError, KeyError, TypeError) as error:
        return "FAIL", f"report.json unreadable ({error})"
    if value not in ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR"):
        return "FAIL", f"unknown verdict {value!r}"
    return value, ""


def main(folders):
    if not folders:
        print("verdicts: no sign-off run named")
        return 1
    passed = True
    for folder in folders:
        value, detail = verdict(folder)
        passed &= value == "PASS"
        print(f"  {Path(folder).name:<18} SIGNOFF {value}" + (f"  ({detail})" if detail else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
