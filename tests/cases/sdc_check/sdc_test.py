#!/usr/bin/env python3
"""The hand-off SDC check on bad copies of the slice's functional SDC, made from the good one at test time:
each must fail. The good one is read first and must pass, so that each failure is the bad input's."""

import argparse
import json
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
LEVEL, MODE = "rae_slice", "func"
HELPER = "source /opt/signoff/sdc.tcl\n"


def worst_hold_port(build):
    """The input port that starts sign-off's worst hold path of the mode at SS."""
    with open(os.path.join(build, "signoff", LEVEL, "report.json")) as handle:
        items = json.load(handle)["checks"]["slack"]["items"]
    for item in items:
        if item["name"] == f"hold/{MODE}/SS":
            return item["text"].split("), ", 1)[1].split(" to ")[0]
    raise SystemExit(f"sdc_test: no hold/{MODE}/SS item in sign-off's report")


def budget_changed(text, port):
    """The port's hold budget (set_input_delay -min) 10 ps lower, the rest as it is."""
    pattern = re.compile(r"^(set_input_delay )(\S+)( .* -min .*\[get_ports \{" + re.escape(port) + r"\}\])$", re.MULTILINE)
    changed, count = pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) - 10:.4f}{match.group(3)}", text)
    if count != 1:
        raise SystemExit(f"sdc_test: found {count} hold budgets of {port} in the hand-off SDC, expected 1")
    return changed


def check(build, work, sdc, name):
    command = [sys.executable, "tests/checks/sdc_check.py", "--build", build, "--work", os.path.join(work, name),
               "--level", LEVEL, "--mode", MODE, "--sdc", f"{LEVEL}:{MODE}={sdc}"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(f"--- {name}: exit {result.returncode}")
    print("\n".join(line for line in output.splitlines() if not line.startswith(("level ", LEVEL)) or "MISS" in line))
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/sdc_bad")
    arguments = parser.parse_args()
    os.chdir(REPOSITORY)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    good = os.path.join(arguments.build, "handoff", LEVEL, f"{LEVEL}.sdc")
    if not os.path.isfile(good):
        print(f"sdc_test: no {good}; run make handoff")
        return 1
    with open(good) as handle:
        text = handle.read()
    port = worst_hold_port(arguments.build)
    cases = {
        "budget_changed": budget_changed(text, port),
        "helper_sourced": HELPER + text,
    }
    failures = []
    code, output = check(arguments.build, work, good, "good")
    if code != 0 or "CHECK sdc PASS" not in output:
        failures.append("the good hand-off SDC does not pass, so no failure below can be told apart")
    bad = {name: os.path.join(work, f"{LEVEL}_{name}.sdc") for name in cases}
    bad["committed_copy"] = os.path.join("constraints", f"{LEVEL}.sdc")
    for name, content in cases.items():
        with open(bad[name], "w") as handle:
            handle.write(content)
    for name, path in bad.items():
        code, output = check(arguments.build, work, path, name)
        if code == 0 or "CHECK sdc FAIL" not in output:
            failures.append(f"{name} passed the check")
    for failure in failures:
        print(f"sdc_test: {failure}")
    print(f"CHECK sdc-bad {'FAIL' if failures else 'PASS'} {len(bad) - len([f for f in failures if 'passed' in f])} of {len(bad)} bad SDC files failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
