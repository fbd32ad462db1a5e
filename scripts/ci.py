#!/usr/bin/env python3
# ============================================================================
# ci.py    Continuous-integration steps and their summary
# ============================================================================

import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "ci")

# Steps in order: name, make target and its variables
STEPS = [
    ("model", ["model"]),
    ("lint", ["lint"]),
    ("function", ["function"]),
    ("flow", ["final"]),
    ("layout", ["layout-check"]),
    ("reset", ["reset-check"]),
    ("floorplan", ["floorplan-check"]),
    ("scan", ["check-scan", "SCAN_STAGE=6_final"]),
    ("vt-share", ["vt-share"]),
    ("early", ["early"]),
    ("equivalence", ["equiv"]),
]


def listed_misses():
    """Project keys (no colon) of signoff/pending: own checks that may fail."""
    keys = {}
    path = os.path.join(ROOT, "signoff", "pending")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def run(name, target, misses):
    log = os.path.join(LOGS, name + ".log")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["make", "--no-print-directory"] + target, cwd=ROOT,
                                stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60.0
    passed = result.returncode == 0
    if not passed and name in misses:
        print(f"OPEN  {name:12s} {minutes:6.1f} min  {log}", flush=True)
        print(f"    listed in signoff/pending: {misses[name]}", flush=True)
        return True
    print(f"{'PASS' if passed else 'FAIL'}  {name:12s} {minutes:6.1f} min  {log}", flush=True)
    if not passed:
        with open(log) as handle:
            lines = handle.readlines()
        sys.stdout.write("".join("    " + line for line in lines[-30:]))
    return passed


def main():
    os.makedirs(LOGS, exist_ok=True)
    only = sys.argv[1:]
    misses = listed_misses()
    results = [run(name, target, misses) for name, target in STEPS if not only or name in only]
    passed = sum(results)
    failed = len(results) - passed
    print(f"ci: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
