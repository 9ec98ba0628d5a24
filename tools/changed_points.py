"""Lists the register inputs and output ports of a synthesized netlist whose logic a changed RTL changes,
one 'INSTANCE PIN' or 'port NAME' line each, from the report of an eqcheck run that pairs the registers by
name with the RTL as golden. Registers that only the RTL has leave that run inconclusive, which is
expected; any other outcome fails."""

import json
import sys


def main():
    report_path, out_path = sys.argv[1:]
    report = json.load(open(report_path))
    diagnosis = report.get("diagnosis") or {}
    reasons = [reason["code"] for reason in report.get("reasons") or []]
    if report["exit_code"] == 0:
        failing = []
    elif report["exit_code"] in (1, 2) and set(reasons) <= {"unmatched-registers", "not-equivalent"}:
        if diagnosis.get("undecided") or diagnosis.get("open"):
            sys.exit(f"changed_points: {diagnosis.get('undecided')} points undecided, {len(diagnosis.get('open'))} open")
        unmatched = [item for item in diagnosis.get("unmatched", []) if item["design"] != "golden"]
        if unmatched:
            sys.exit("changed_points: registers of the netlist without partner: "
                     + " ".join(item["register"] for item in unmatched))
        failing = diagnosis.get("failing", [])
    else:
        sys.exit(f"changed_points: eqcheck ended with {report['verdict']} ({', '.join(reasons)}): {report.get('why')}")
    lines = []
    for point in failing:
        name = point["candidate"]
        if name.endswith(":data"):
            lines.append(f"{name[:-len(':data')]} D")
        elif ":" not in name:
            lines.append(f"port {name}")
        else:
            sys.exit(f"changed_points: cannot place the point {name}")
    with open(out_path, "w") as out:
        out.write("".join(line + "\n" for line in sorted(lines)))
    print(f"changed points: {len(lines)}")


if __name__ == "__main__":
    main()
