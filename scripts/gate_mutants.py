#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT_OUT = "rtl/tile/ciu_root_out.sv"
RESULT = "rtl/tile/ciu_result.sv"

# gate, file, load condition as patched, indent of its ports
# Both contexts of the result store share one text, so a mutant of it changes both.
GATES = [
    ("u_root_out.u_write_gate", ROOT_OUT, "accept_valid", 4),
    ("u_root_out.u_announce_gate", ROOT_OUT, "announce", 4),
    ("u_root_out.u_pull_gate", ROOT_OUT, "pull_finish", 4),
    ("u_root_out.u_count_gate", ROOT_OUT, "(accept_valid || announce || pull_finish)", 4),
    ("u_result.u_pointer_gate", RESULT, "(write_valid[c] || read_pop[c] || done_pop[c])", 6),
    ("u_result.u_count_gate", RESULT, "(write_valid[c] && write_last)", 6),
]

# expected survivors of the ports and the reason; a power-only mutant must fail the white-box rule that a
# gate pulses only under its condition
ALWAYS_OPEN = ("power only", "gate open in every enabled cycle, as the control clock of release 1.1")
WIDER = ("power only", "gate opens in a superset of the cycles in which the count entries load")
NO_RESET = ("power only", "the count entries have no reset")
DRAINED = ("equivalent", "no load condition is true while run is low, since enable falls only on a drained tile")
SCAN = ("scan only", "make check-scan (gate-level scan shift)")


def enable(condition):
    return f".enable      ({condition} && run || !rst_n),"


def terms(condition):
    inner = condition.strip("()")
    for operator in (" || ", " && "):
        if operator in inner:
            return operator, inner.split(operator)
    return None, [inner]


def gate_mutants(gate, path, condition, indent):
    line = enable(condition)
    test_enable = "\n" + " " * indent + ".test_enable ("
    mutants = [
        (f"{gate}: enable stuck at 0", path, line, enable("1'b0"), None),
        (f"{gate}: without && run", path, line, f".enable      ({condition} || !rst_n),", DRAINED),
        (f"{gate}: without || !rst_n", path, line, f".enable      ({condition} && run),",
         NO_RESET if gate == "u_result.u_count_gate" else None),
    ]
    operator, parts = terms(condition)
    if operator:
        for part in parts:
            rest = operator.join(other for other in parts if other != part)
            mutants.append((f"{gate}: without {part}", path, line, enable(f"({rest})"),
                            WIDER if operator == " && " else None))
    mutants += [
        (f"{gate}: test_enable tied to 0", path, line + test_enable + "scan_en)", line + test_enable + "1'b0)", SCAN),
        (f"{gate}: enable stuck at 1", path, line, enable("1'b1"), ALWAYS_OPEN),
    ]
    return mutants


MUTANTS = [mutant for gate in GATES for mutant in gate_mutants(*gate)] + [
    ("u_write_gate takes the announce enable", ROOT_OUT, enable("accept_valid"), enable("announce"), None),
    ("u_pull_gate takes the announce enable", ROOT_OUT, enable("pull_finish"), enable("announce"), None),
]


def run_name(plusargs):
    return " ".join(argument.split("=", 1)[-1] for argument in plusargs)


STAMP = re.compile(r"^ERROR (ahb )?cycle \d+ t=[\d.]+: ")
LOCATION = re.compile(r"^ERROR: \S+:\d+: ")


def run_bench(simulator, files, plusargs, log):
    with open(log, "w") as out:
        status = subprocess.run(simulator + files + plusargs, stdout=out, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace").splitlines()
    # the bench's own errors first, then those of the RTL's assertions, which also end the run with status 1
    messages = [STAMP.sub("ERROR ", line) for line in text if STAMP.match(line)]
    messages += [line for line in text if line.startswith("ERROR: ")]
    if "BENCH FAIL" in text:
        return "fail", messages
    if status == 0 and "BENCH PASS" in text:
        return "pass", messages
    if "BENCH PASS" in text:
        return "broken", [f"BENCH PASS with exit status {status}"] + messages
    return "broken", [f"exit status {status}, no pass or fail line"]


# the project's white-box check on one copy of the RTL, judged run by run from its logs
def run_whitebox(sources, rtl, out, runs):
    shutil.rmtree(out, ignore_errors=True)
    command = ["make", "--no-print-directory", "check-whitebox", f"CHECK_SOURCES={sources}", f"WHITEBOX_RTL={rtl}",
               f"WHITEBOX_OUT={out}", f"GATING_RUNS={' '.join(runs)}"]
    out.mkdir(parents=True)
    with open(out / "make.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    failed = []
    first = ""
    for run, passes in [(run, [r"^gating: pass", r"^BENCH PASS$"]) for run in runs] + [("counters", [r"^counters: pass"])]:
        log = out / f"{run}.log"
        text = log.read_text(errors="replace") if log.is_file() else ""
        if not all(re.search(line, text, re.M) for line in passes):
            failed.append(run)
            first = first or next((LOCATION.sub("", STAMP.sub("ERROR ", line)) for line in text.splitlines()
                                   if line.startswith("ERROR")), f"no pass line in {log}")
    if status != 0 and not failed:
        return "broken", [], f"make exit status {status} with every log passing, see {out / 'make.log'}"
    return ("pass" if status == 0 else "fail"), failed, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="patched copy holding rtl/, tb/ and tests/whitebox/")
    parser.add_argument("--design", required=True, help="design file list of the level, with its bench runs")
    parser.add_argument("--prefix", default="build/eco_900c/src", help="folder of the list's files to take from --sources")
    parser.add_argument("--cells", required=True, help="cell models of the clock gate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--whitebox-runs", default="workload", help="bench runs of the white-box check")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("BENCH_SIMULATOR", ""))
    if not simulator:
        print("BENCH_SIMULATOR is not set")
        return 2
    sources = Path(args.sources)
    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/") + "/"

    def relative(path):
        if not path.startswith(prefix):
            raise SystemExit(f"{path} is not under {prefix}")
        return path[len(prefix):]

    rtl = [relative(path) for path in design["files"]]
    bench = [str(sources / relative(path)) for path in design["bench"]["files"]]
    runs = [plusargs.split() for plusargs in design["bench"]["plusargs"]]
    for path in [str(sources / file) for file in rtl] + bench + [args.cells]:
        if not Path(path).is_file():
            print(f"missing {path}")
            return 2

    # every pattern must occur exactly once before anything runs
    originals = {path: (sources / path).read_text() for path in (ROOT_OUT, RESULT)}
    bad = 0
    for number, (name, path, old, new, _) in enumerate(MUTANTS, 1):
        count = originals[path].count(old)
        if count != 1 or old == new:
            print(f"m{number:02d} {name}: its text occurs {count} times in {sources / path}")
            bad += 1
    if bad:
        return 2

    # one copy of the RTL for each mutant
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    variants = [("baseline", sources / "rtl")]
    for number, (_, path, old, new, _) in enumerate(MUTANTS, 1):
        copy = out / f"m{number:02d}"
        shutil.copytree(sources / "rtl", copy / "rtl")
        (copy / path).write_text(originals[path].replace(old, new))
        variants.append((f"m{number:02d}", copy / "rtl"))

    # every bench run on the baseline and on each mutant
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for label, root in variants:
            files = [args.cells] + [str(root.parent / file) for file in rtl] + bench
            for run in runs:
                log = out / f"{label}_{run_name(run).replace(' ', '_')}.log"
                jobs[(label, run_name(run))] = pool.submit(run_bench, simulator, files, run, log)
        baseline_whitebox = pool.submit(run_whitebox, sources, sources / "rtl", out / "baseline_whitebox",
                                        args.whitebox_runs.split())
        results = {key: job.result() for key, job in jobs.items()}
        baseline_whitebox = baseline_whitebox.result()

        # white-box check on each mutant that every port run passes
        survivors = [label for label, _ in variants[1:]
                     if all(results[(label, run_name(run))][0] == "pass" for run in runs)]
        whitebox = {label: pool.submit(run_whitebox, sources, out / label / "rtl", out / label / "whitebox",
                                       args.whitebox_runs.split()) for label in survivors}
        whitebox = {label: job.result() for label, job in whitebox.items()}

    lines = []
    clean = baseline_whitebox[0] == "pass"
    for run in runs:
        verdict, messages = results[("baseline", run_name(run))]
        lines.append(f"baseline {run_name(run)}: {verdict}" + (f" ({messages[0][:110]})" if messages else ""))
        clean = clean and verdict == "pass"
    lines.append(f"baseline white-box ({args.whitebox_runs}): {baseline_whitebox[0]}" + (f" ({baseline_whitebox[2][:110]})" if baseline_whitebox[2] else ""))
    if not clean:
        lines.append("the baseline does not pass, so no mutant is judged")
        print("\n".join(lines))
        (out / "summary.txt").write_text("\n".join(lines) + "\n")
        return 1
    lines.append("")

    # table and verdicts
    rows = [("mutant", "caught by ports", "caught by white-box", "verdict")]
    notes = []
    failures = 0
    counts = {"caught by ports": 0, "caught by white-box only": 0, "power only, caught by white-box": 0,
              "equivalent": 0, "scan only": 0}
    for number, (name, _, _, _, expected) in enumerate(MUTANTS, 1):
        label = f"m{number:02d}"
        caught_by = []
        broken = []
        first = ""
        for run in runs:
            verdict, messages = results[(label, run_name(run))]
            if verdict == "fail":
                caught_by.append(run_name(run))
                first = first or (messages or [""])[0]
            elif verdict == "broken":
                broken.append(f"{run_name(run)}: {messages[0]}")
        ports = "all" if len(caught_by) == len(runs) else ", ".join(caught_by) if caught_by else "no"
        box = "-"
        if broken:
            verdict = "NOT RUN"
            notes.append(f"{label} {name}: " + "; ".join(broken))
            failures += 1
        elif caught_by:
            notes.append(f"{label} {name}: {first[:120]}")
            if expected:
                verdict = f"CAUGHT, though listed as {expected[0]}"
                failures += 1
            else:
                verdict = "caught"
                counts["caught by ports"] += 1
        else:
            state, failed, message = whitebox[label]
            box = ", ".join(failed) if state == "fail" else state if state == "broken" else "no"
            if message:
                notes.append(f"{label} {name}: {message[:120]}")
            if state == "broken":
                verdict = "NOT RUN"
                failures += 1
            elif expected and expected[0] == "power only":
                if state == "fail":
                    verdict = f"caught, power only: {expected[1]}"
                    counts["power only, caught by white-box"] += 1
                else:
                    verdict = f"SURVIVED, power only: {expected[1]}"
                    failures += 1
            elif expected:
                verdict = f"{expected[0]}, {expected[1]}"
                counts[expected[0]] += 1
            elif state == "fail":
                verdict = "caught"
                counts["caught by white-box only"] += 1
            else:
                verdict = "SURVIVED"
                failures += 1
        rows.append((f"{label} {name}", ports, box, verdict))

    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[3])
        if row is rows[0]:
            lines.append("  ".join("-" * width for width in widths) + "  " + "-" * 7)
    lines.append("")
    lines.append(", ".join(f"{count} {kind}" for kind, count in counts.items()) + f", {failures} failing, "
                 f"of {len(MUTANTS)} mutants")
    lines.append("")
    lines.append("first error of each mutant that a check fails")
    lines += notes
    print("\n".join(lines))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
