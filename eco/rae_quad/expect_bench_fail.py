#!/usr/bin/env python3
"""Passes only when a bench or gatesim check failed at exactly the expected runs, each for the expected reason.

With --check bench the runs are the bench's items run/<plusargs>. With --check gatesim every expected run must fail
on both netlists (items synth/<plusargs> and final/<plusargs>), and each log of a failing start must hold the expected
text in its first error."""

import argparse
import json
import os
import sys


def first_error(log):
    if not os.path.isfile(log):
        return None
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("ERROR") or line.startswith("BENCH FAIL"):
                return line.strip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="name of the case, for the messages")
    parser.add_argument("--out", required=True, help="the sign-off run's --out folder")
    parser.add_argument("--check", choices=["bench", "gatesim"], default="bench",
                        help="the check whose runs must fail: the bench on RTL, or gatesim on both netlists")
    parser.add_argument("expected", nargs="+", help="RUN:TEXT, such as 'test=axi:not SLVERR': a run that must fail, "
                                                    "and text of its first error")
    arguments = parser.parse_args()

    if arguments.check == "bench":
        prefixes = ["run/"]
    else:
        prefixes = ["synth/", "final/"]
    expected = {}
    for entry in arguments.expected:
        run, _, text = entry.partition(":")
        for prefix in prefixes:
            expected[f"{prefix}{run.replace('+', '').replace(' ', ',')}"] = text

    problems = []
    report_path = os.path.join(arguments.out, "report.json")
    try:
        with open(report_path) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"eco-cross {arguments.case}: FAILED, no readable report {report_path}: {error}")
        return 1

    design = checks.get("design", {})
    if design.get("status") != "pass":
        problems.append(f"the design check did not pass ({design.get('status')})")
    check = checks.get(arguments.check, {})
    if check.get("status") != "fail":
        problems.append(f"the {arguments.check} check did not fail ({check.get('status')})")
    items = check.get("items", [])
    runs = [item for item in items if any(item["name"].startswith(prefix) for prefix in prefixes)]
    failed = {item["name"] for item in runs if item["status"] != "pass"}
    for item in items:
        if item not in runs and item["status"] != "pass":
            problems.append(f"{arguments.check} item {item['name']} failed: {item.get('text', '')}")
    if not runs:
        problems.append(f"the {arguments.check} check has no runs")
    for prefix in prefixes:
        if not any(item["name"].startswith(prefix) for item in runs):
            problems.append(f"the {arguments.check} check has no runs named {prefix}*")
    for name in sorted(set(expected) - failed):
        problems.append(f"{name} did not fail")
    for name in sorted(failed - set(expected)):
        problems.append(f"{name} failed, which was not expected")
    for name in sorted(failed & set(expected)):
        prefix, _, run = name.partition("/")
        if arguments.check == "bench":
            logs = [os.path.join(arguments.out, "bench", f"run.{run}.log")]
        else:
            logs = [os.path.join(arguments.out, "gatesim", prefix, f"run.{run}.{start}.log")
                    for start in ("seed1", "seed2", "seed3", "ones")]
        lines = [(log, first_error(log)) for log in logs if os.path.isfile(log)]
        errors = [(log, line) for log, line in lines if line is not None]
        if not lines:
            problems.append(f"{name}: no log of its run")
        elif not errors:
            problems.append(f"{name}: failed, but no log holds an error line")
        for log, line in errors:
            if expected[name] not in line:
                problems.append(f"{name}: first error '{line}' in {os.path.basename(log)} does not hold "
                                f"'{expected[name]}'")
        if errors and all(expected[name] in line for _, line in errors):
            print(f"eco-cross {arguments.case}: {name} failed as expected in {len(errors)} of {len(lines)} "
                  f"logs: {errors[0][1]}")

    if problems:
        for problem in problems:
            print(f"eco-cross {arguments.case}: {problem}")
        print(f"eco-cross {arguments.case}: FAILED")
        return 1
    print(f"eco-cross {arguments.case}: passed, {len(failed)} of {len(runs)} runs failed as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
