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

REGISTERS = "rtl/top/ciu_regs.sv"

LOCK_REGISTER = """  always_ff @(posedge enable_clk) begin
    if (!ahb_hresetn) begin
      lock <= 1'b0;
    end else begin
      lock <= ahb_hwdata[31];
    end
  end"""

LOCK_CLEARED_BY_REFUSED_WRITE = """  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      lock <= 1'b0;
    end else if (write_pending) begin
      lock <= ahb_hwdata[31];
    end else if (error_tail && source == SOURCE_ENABLE && !ahb_hwdata[31]) begin
      lock <= 1'b0;
    end
  end"""

LOCK_SET_BY_REFUSED_WRITE = """  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      lock <= 1'b0;
    end else if (write_pending || error_tail) begin
      lock <= lock || ahb_hwdata[31];
    end
  end"""

REFUSED = "(ahb_hwrite && (!writable || locked))"
LOCKED = "assign locked = lock || (write_pending && ahb_hwdata[31]);"
READ_BACK = "{lock, 19'd0, enable_register}"


# the released levels' ID, the other LOCK level's and one with byte 1 wrong
def id_mutants(level):
    other = {"4349_5502": "4349_5503", "4349_5503": "4349_5502"}[level]
    text = f"32'h{level};"
    return [("ID low byte of the released levels", text, "32'h4349_5501;"),
            ("ID of the other level with LOCK", text, f"32'h{other};"),
            ("ID byte 1 wrong", text, f"32'h4349_54{level[-2:]};")]


# name, text of the register block as patched, its replacement
MUTANTS = [
    ("lock never set", "      lock <= ahb_hwdata[31];", "      lock <= 1'b0;"),
    ("lock set by bit 30", "      lock <= ahb_hwdata[31];", "      lock <= ahb_hwdata[30];"),
    ("lock ignores the fabric reset", "      lock <= 1'b0;\n    end else begin",
     "      lock <= lock;\n    end else begin"),
    ("lock reset to 1", "      lock <= 1'b0;\n    end else begin", "      lock <= 1'b1;\n    end else begin"),
    ("lock cleared only with both resets", "    if (!ahb_hresetn) begin\n      lock <= 1'b0;",
     "    if (!ahb_hresetn && !rst_n) begin\n      lock <= 1'b0;"),
    ("lock cleared by a refused write of 0", LOCK_REGISTER, LOCK_CLEARED_BY_REFUSED_WRITE),
    ("lock set by a refused write", LOCK_REGISTER, LOCK_SET_BY_REFUSED_WRITE),
    ("refused ignores locked", REFUSED, "(ahb_hwrite && !writable)"),
    ("refused on reads while locked", REFUSED, "((ahb_hwrite && !writable) || locked)"),
    ("refused by locked only with bit 31 on the bus", REFUSED,
     "(ahb_hwrite && (!writable || (locked && ahb_hwdata[31])))"),
    ("bit 31 reads 0", READ_BACK, "{1'b0, 19'd0, enable_register}"),
    ("bit 31 reads enable bit 11", READ_BACK, "{enable_register[11], 19'd0, enable_register}"),
    ("bits 30:12 read lock", READ_BACK, "{lock, {19{lock}}, enable_register}"),
    "ID",
    ("locked ignores write_pending", LOCKED, "assign locked = lock || ahb_hwdata[31];"),
    ("locked ignores bit 31", LOCKED, "assign locked = lock || write_pending;"),
    ("locked by bit 30", LOCKED, "assign locked = lock || (write_pending && ahb_hwdata[30]);"),
    ("locked by bit 31 clear", LOCKED, "assign locked = lock || (write_pending && !ahb_hwdata[31]);"),
    ("locked ignores lock", LOCKED, "assign locked = write_pending && ahb_hwdata[31];"),
    ("locked after any transfer at TILE_ENABLE", LOCKED,
     "assign locked = lock || (source == SOURCE_ENABLE && ahb_hwdata[31]);"),
    ("locked behind a refused transfer too", LOCKED,
     "assign locked = lock || ((write_pending || ahb_hresp) && ahb_hwdata[31]);"),
]

RUNS = [["+test=lock", "+seed=8"], ["+test=lock", "+seed=1"], ["+test=lock", "+seed=5"], ["+test=ahb", "+seed=4"]]


def run_name(run):
    return " ".join(argument.split("=", 1)[1] for argument in run)


STAMP = re.compile(r"^ERROR (ahb )?cycle \d+ t=[\d.]+: ")


def run_bench(simulator, files, plusargs, log):
    command = simulator + files + plusargs
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = Path(log).read_text(errors="replace").splitlines()
    # the messages without their cycle and time, and the error count
    messages = [STAMP.sub("ERROR ", line) for line in text
                if line.startswith("ERROR") or re.match(r"^\d+ errors$", line)]
    if status == 0 and "BENCH PASS" in text:
        return "pass", messages
    if status == 0 and "BENCH FAIL" in text:
        return "fail", messages
    return "broken", [f"exit status {status}, no pass or fail line"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="patched copy holding rtl/ and tb/")
    parser.add_argument("--design", required=True, help="design file list of the level")
    parser.add_argument("--prefix", default="build/eco/src", help="folder of the list's files to take from --sources")
    parser.add_argument("--cells", required=True, help="cell models of the clock gate")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--id", default="4349_5502", choices=["4349_5502", "4349_5503"],
                        help="the level's ID as the register block writes it")
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get("BENCH_SIMULATOR", ""))
    if not simulator:
        print("BENCH_SIMULATOR is not set")
        return 2
    sources = Path(args.sources)
    registers = sources / REGISTERS
    if not registers.is_file():
        print(f"missing {registers}")
        return 2
    design = json.loads(Path(args.design).read_text())
    prefix = args.prefix.rstrip("/") + "/"

    def local(path):
        if not path.startswith(prefix):
            raise SystemExit(f"{path} is not under {prefix}")
        return str(sources / path[len(prefix):])

    rtl = [local(path) for path in design["files"]]
    bench = [local(path) for path in design["bench"]["files"]]
    for path in rtl + bench + [args.cells]:
        if not Path(path).is_file():
            print(f"missing {path}")
            return 2

    # mutated copies of the register block
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    original = registers.read_text()
    variants = [("baseline", str(registers))]
    mutants = [mutant for entry in MUTANTS for mutant in (id_mutants(args.id) if entry == "ID" else [entry])]
    for number, (name, old, new) in enumerate(mutants, 1):
        if original.count(old) != 1:
            print(f"mutant {number} ({name}): its text occurs {original.count(old)} times in {registers}")
            return 2
        path = out / f"m{number:02d}" / "ciu_regs.sv"
        path.parent.mkdir()
        path.write_text(original.replace(old, new))
        variants.append((name, str(path)))

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index, (name, path) in enumerate(variants):
            files = [args.cells] + [path if file == str(registers) else file for file in rtl] + bench
            for run in RUNS:
                label = "baseline" if index == 0 else f"m{index:02d}"
                log = out / f"{label}_{run_name(run).replace(' ', '_')}.log"
                jobs[(index, run_name(run))] = pool.submit(run_bench, simulator, files, run, log)
    results = {key: job.result() for key, job in jobs.items()}

    # every run must pass on the unchanged block, and a mutant is caught by a run that fails
    lines = []
    clean = True
    for run in RUNS:
        verdict, messages = results[(0, run_name(run))]
        lines.append(f"baseline {run_name(run)}: {verdict}" + (f" ({messages[0][:110]})" if messages else ""))
        clean = clean and verdict == "pass"
    if not clean:
        lines.append("the baseline does not pass, so no mutant is judged")
        print("\n".join(lines))
        return 1
    escaped = 0
    for index, (name, _) in enumerate(variants[1:], 1):
        caught_by = []
        broken = []
        first = ""
        for run in RUNS:
            verdict, messages = results[(index, run_name(run))]
            if verdict == "fail":
                caught_by.append(run_name(run))
                first = first or next((line for line in messages if line.startswith("ERROR")), (messages or [""])[0])
            elif verdict == "broken":
                broken.append(f"{run_name(run)}: {messages[0]}")
        if broken:
            state = "NOT RUN (" + "; ".join(broken) + ")"
        elif caught_by:
            state = f"caught by {', '.join(caught_by)} ({first[:110]})"
        else:
            state = "SURVIVED"
        escaped += bool(broken) or not caught_by
        lines.append(f"m{index:02d} {name}: {state}")
    lines.append(f"{len(mutants) - escaped} of {len(mutants)} mutants caught")
    print("\n".join(lines))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    return 1 if escaped else 0


if __name__ == "__main__":
    sys.exit(main())
