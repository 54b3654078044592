#!/usr/bin/env python3
# Changed registers from an equivalence report

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="List the registers whose next state differs between two netlists")
    parser.add_argument("report", help="report of a register-paired eqcheck run")
    parser.add_argument("--out", required=True, help="register list, one a line")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)

    # Only a finished comparison with every difference listed will do
    verdict = report.get("verdict")
    diagnosis = report.get("diagnosis")
    if verdict != "NOT-EQUIVALENT" or not isinstance(diagnosis, dict) or "failing" not in diagnosis:
        sys.exit(f"changed_registers: {args.report} gives verdict {verdict} with no list of failing points")
    failing = diagnosis["failing"]
    found = diagnosis.get("failing_found")
    if found != len(failing):
        sys.exit(f"changed_registers: {args.report} lists {len(failing)} of {found} failing points; "
                 "run it again with a higher max_reported_differences")
    if diagnosis.get("undecided"):
        sys.exit(f"changed_registers: {args.report} leaves {diagnosis['undecided']} points undecided")

    # Write the registers behind the failing data points
    names = []
    for entry in failing:
        point = entry["candidate"]
        register, _, pin = point.rpartition(":")
        if pin != "data" or not register:
            sys.exit(f"changed_registers: failing point {point} is not a register's data input")
        if register not in names:
            names.append(register)
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in names))
    print(f"changed_registers: {len(names)} registers change, listed in {args.out}")


if __name__ == "__main__":
    main()
