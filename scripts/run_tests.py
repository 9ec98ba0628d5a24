#!/usr/bin/env python3
"""Runs the project's landing checks: the patched sources first, then four lanes side by side. Prints each
check's output when it ends, one verdict line per check and a closing count."""

import subprocess
import sys
import threading
import time
from pathlib import Path

# Every revision's sources are patched copies, which several lanes read, so they are made first, one after
# the other. The benches and mutants of the two tops take longest, so each has a lane and six jobs; the
# first lane then runs the bench and coverage of the metal-only revision and the mutants of its change,
# whose mutants of the whole top are left to make signoff, and the second revision C's tile bench. The
# third lane runs the tile's (three jobs) and then the 800 MHz flows, whose sessions take six threads, the
# ECO's patch and the 900 MHz grade's configurations; the fourth the 900 MHz grade's tile and revision C's,
# which takes the grade's whole tile for its pins, the early runs of the grade's tops, and last revision
# B's bench and the mutants of its change and revision C's white-box check, so that the four lanes end
# close together. Every level has sign-off's early run: the placed tiles and 1.0 top on their placement,
# the tops that CI does not place on their synthesized netlists.
PROLOGUE = [
    ("ECO sources", ["make", "eco-sources"]),
    ("revision sources", ["make", "metal-sources"]),
    ("revision B sources", ["make", "revision-b-sources"]),
    ("revision C sources", ["make", "revision-c-sources"]),
]
LANES = [
    [
        ("top: lock, design, bench, coverage, mutants",
         ["signoff", "run", "signoff/ciu_top.toml", "--only", "lock,design,bench,coverage,mutants", "-j", "6",
          "--out", "build/signoff/ci_top"]),
        ("revision top: lock, design, bench, coverage",
         ["signoff", "run", "signoff/ciu_top_900_eco.toml", "--only", "lock,design,bench,coverage", "-j", "6",
          "--out", "build/signoff/ci_top_900_eco"]),
        ("revision: mutants of the change through the ports", ["make", "metal-mutants"]),
    ],
    [
        ("ECO top: lock, design, bench, coverage, mutants",
         ["signoff", "run", "signoff/ciu_top_eco.toml", "--only", "lock,design,bench,coverage,mutants", "-j", "6",
          "--out", "build/signoff/ci_top_eco"]),
        ("revision C tile: lock, design, bench, coverage",
         ["signoff", "run", "signoff/ciu_tile_900c.toml", "--only", "lock,design,bench,coverage", "-j", "6",
          "--out", "build/signoff/ci_tile_900c"]),
    ],
    [
        ("model unit checks", ["python3", "model/test_model.py"]),
        ("generated cases up to date", ["make", "check-cases"]),
        ("tile: lock, design, bench, coverage, mutants",
         ["signoff", "run", "signoff/ciu_tile.toml", "--only", "lock,design,bench,coverage,mutants", "-j", "3",
          "--out", "build/signoff/ci_tile"]),
        ("tile flow through placement, equivalence, floorplan", ["make", "ci"]),
        ("tile early sign-off", ["make", "tile-early"]),
        ("top flow through placement, floorplan", ["make", "top-place", "top-check-floorplan"]),
        ("top early sign-off", ["make", "top-early"]),
        ("ECO patch: synthesis, changed points, patched netlist", ["make", "eco-patch"]),
        ("ECO top early sign-off on its patched netlist", ["make", "eco-early"]),
        ("900 MHz tile: lock, design",
         ["signoff", "run", "signoff/ciu_tile_900.toml", "--only", "lock,design", "-j", "3",
          "--out", "build/signoff/ci_tile_900"]),
        ("900 MHz top: lock, design",
         ["signoff", "run", "signoff/ciu_top_900.toml", "--only", "lock,design", "-j", "3",
          "--out", "build/signoff/ci_top_900"]),
        ("spare check on bad inputs", ["make", "check-spares-tests"]),
        ("mask comparison on bad inputs", ["make", "check-masks-tests"]),
        ("trunk rule check on bad inputs", ["make", "check-trunk-tests"]),
    ],
    [
        ("900 MHz tile flow through placement, equivalence, floorplan, spares, early sign-off",
         ["make", "tile-900-early"]),
        ("900 MHz top early sign-off on its synthesized netlist", ["make", "top-900-early"]),
        ("revision 0x02 early sign-off on its synthesized netlist", ["make", "metal-early"]),
        ("revision B early sign-off on its synthesized netlist", ["make", "top-900b-early"]),
        ("revision C tile flow through placement, equivalence, floorplan, spares", ["make", "tile-900c-ci"]),
        ("revision C tile early sign-off", ["make", "tile-900c-early"]),
        ("revision C top early sign-off on revision B's synthesized netlist", ["make", "top-900c-early"]),
        ("revision B top: lock, design, bench, coverage",
         ["signoff", "run", "signoff/ciu_top_900b.toml", "--only", "lock,design,bench,coverage", "-j", "6",
          "--out", "build/signoff/ci_top_900b"]),
        ("revision B: mutants of the change through the ports", ["make", "revision-b-mutants"]),
        ("revision C: white-box check of the new gates",
         ["make", "check-whitebox", "CHECK_SOURCES=build/eco_900c/src", "CHECKS=build/ci_checks_900c",
          "GATING_RUNS=tile_enable workload reset_compute lock"]),
    ],
]

LOGS = Path("build/test_logs")
lock = threading.Lock()
results = []


def run_lane(steps, only):
    for name, command in steps:
        if only and name.split(":")[0] not in only and name not in only:
            continue
        log = LOGS / (name.split(":")[0].replace(" ", "_").replace(",", "") + ".log")
        start = time.time()
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - start
        verdict = "PASS" if status == 0 else f"FAIL (exit {status})"
        with lock:
            print(f"=== {name}: {' '.join(command)}", flush=True)
            sys.stdout.write(log.read_text(errors="replace"))
            print(f"=== {verdict} {name} in {seconds:.0f} s", flush=True)
            results.append(status == 0)


def main():
    only = set(sys.argv[1:])
    LOGS.mkdir(parents=True, exist_ok=True)
    start = time.time()
    run_lane(PROLOGUE, only)
    lanes = [threading.Thread(target=run_lane, args=(steps, only)) for steps in LANES]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()
    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed in {time.time() - start:.0f} s")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
