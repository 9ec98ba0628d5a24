#!/usr/bin/env python3
"""Runs the project's landing checks in order and prints one line per check and a closing count."""

import subprocess
import sys
import time

STEPS = [
    ("model unit checks", ["python3", "model/test_model.py"]),
    ("generated cases up to date", ["make", "check-cases"]),
    ("top: lock, design, bench, coverage, mutants",
     ["signoff", "run", "signoff/ciu_top.toml", "--only", "lock,design,bench,coverage,mutants", "-j", "7",
      "--out", "build/signoff/ci_top"]),
    ("tile: lock, design, bench, coverage, mutants",
     ["signoff", "run", "signoff/ciu_tile.toml", "--only", "lock,design,bench,coverage,mutants", "-j", "7",
      "--out", "build/signoff/ci_tile"]),
    ("tile flow through placement, equivalence, floorplan", ["make", "ci"]),
    ("tile early sign-off", ["make", "tile-early"]),
    ("top flow through placement, floorplan", ["make", "top-place", "top-check-floorplan"]),
    ("top early sign-off", ["make", "top-early"]),
]


def main():
    only = set(sys.argv[1:])
    passed = 0
    failed = 0
    for name, command in STEPS:
        if only and name.split(":")[0] not in only and name not in only:
            continue
        start = time.time()
        print(f"=== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        seconds = time.time() - start
        verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
        print(f"=== {verdict} {name} in {seconds:.0f} s", flush=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
