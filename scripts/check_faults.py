#!/usr/bin/env python3
# ============================================================================
# check_faults.py: the project's checks against planted faults
# ============================================================================

import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

level = sys.argv[1] if len(sys.argv) > 1 else "match_slice"
root = Path(__file__).resolve().parent.parent
built = root / "build" / level
cases = root / "tests" / "cases" / "check_faults.tsv"
failures = []


def run_check(script, folder):
    result = subprocess.run([sys.executable, str(root / "scripts" / f"{script}.py"), level],
                            cwd=folder, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def copy_build(folder):
    target = folder / "build" / level
    target.mkdir(parents=True)
    shutil.copytree(built / "3_place_report", target / "3_place_report")
    for path in list(built.glob("[0-9]_*.log")) + [built / "scan_chains.txt"]:
        shutil.copy(path, target / path.name)
    (folder / "flow").symlink_to(root / "flow")
    return target


# Clean copy passes
with tempfile.TemporaryDirectory() as scratch:
    folder = Path(scratch)
    copy_build(folder)
    for script in ("check_floorplan", "check_constraints"):
        code, output = run_check(script, folder)
        if code != 0:
            failures.append(f"{script} fails on the unchanged build:\n{output}")

# Each planted fault fails with its message
for line in cases.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    script, name, pattern, replacement, expected = line.split("\t")
    replacement = replacement.replace("\\n", "\n")
    with tempfile.TemporaryDirectory() as scratch:
        folder = Path(scratch)
        target = copy_build(folder) / name
        text = target.read_text(errors="replace")
        changed, count = re.subn(pattern, replacement, text, count=1)
        if count != 1:
            failures.append(f"fault {pattern!r} finds nothing to change in {name}")
            continue
        target.write_text(changed)
        code, output = run_check(script, folder)
        if code == 0 or expected not in output:
            failures.append(f"{script} misses the fault {pattern!r} in {name} (exit {code}, expected '{expected}')")
        else:
            print(f"check_faults {level}: {script} caught: {expected}")

for failure in failures:
    print(f"check_faults {level}: {failure}")
print(f"check_faults {level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
