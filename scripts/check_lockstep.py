#!/usr/bin/env python3
"""Judge the lockstep runs against release 1.1 and write the gates' load duty in the workload."""
import argparse
import csv
import glob
import os
import re
import sys

SUMMARY = re.compile(r"^LOCKSTEP (\d+) comparisons, (\d+) mismatches, (\d+) cycles$")
DUTY = re.compile(r"^LOCKSTEP DUTY (\S+) (\d+) (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", help="folder with one log per bench run")
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--workload", default="test=workload")
    parser.add_argument("--duty", help="CSV of the gates' duty in the workload run")
    parser.add_argument("--expect-runs", type=int, required=True)
    args = parser.parse_args()

    logs = sorted(glob.glob(os.path.join(args.runs, "*.log")))
    failures = []
    if len(logs) != args.expect_runs:
        failures.append(f"{len(logs)} run logs in {args.runs}, expected {args.expect_runs}")
    duty = {}
    for log in logs:
        name = os.path.basename(log)[:-4]
        lines = open(log, errors="replace").read().splitlines()
        summaries = [SUMMARY.match(line) for line in lines if line.startswith("LOCKSTEP ") and "DUTY" not in line]
        summaries = [match for match in summaries if match]
        if len(summaries) != 1:
            failures.append(f"{name}: no lockstep summary")
            continue
        compared, mismatches, cycles = (int(value) for value in summaries[0].groups())
        passed = "BENCH PASS" in lines and "BENCH FAIL" not in " ".join(lines)
        print(f"{name:50s} {compared:>10d} comparisons {mismatches:>6d} mismatches {cycles:>7d} cycles"
              f"  bench {'PASS' if passed else 'FAIL'}")
        if mismatches or compared == 0 or cycles == 0:
            failures.append(f"{name}: {mismatches} mismatches in {compared} comparisons")
            failures += [f"{name}: {line.strip()}" for line in lines if "LOCKSTEP MISMATCH" in line][:5]
        if not passed:
            failures.append(f"{name}: bench did not pass")
        if name.startswith(args.workload):
            for line in lines:
                match = DUTY.match(line)
                if match:
                    duty[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    if args.duty:
        if not duty:
            failures.append("no duty lines in the workload run")
        rows = []
        for table in args.tables:
            for row in csv.DictReader(open(table)):
                rows.append(row)
        with open(args.duty, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "unit", "instance", "gate", "flops", "kind", "enabled", "cycles", "duty"])
            for row in rows:
                gate = row["group"] if "." in row["group"] else f"u_{row['group']}_gate"
                scope = row["instance"]
                # a partition's gates are read in partition 0
                prefix = "u_probe0." if row["level"] == "fcp_probe" else ""
                path = prefix + (f"{scope}.{gate}" if scope else gate)
                if path not in duty:
                    failures.append(f"no duty for {path}")
                    continue
                enabled, cycles = duty[path]
                writer.writerow([row["level"], row["unit"], scope, gate, row["flops"], row["kind"],
                                 enabled, cycles, f"{enabled / cycles:.4f}"])
        print(f"duty of {len(duty)} gates to {args.duty}")

    for failure in failures:
        print("FAIL", failure)
    print("LOCKSTEP CHECK", "FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
