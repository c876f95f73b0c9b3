#!/usr/bin/env python3
"""Short excerpts of one level's flow and sign-off reports, for runs/excerpts/."""

import argparse
import collections
import json
import os
import re
import sys


def section(title, lines):
    return [f"== {title}", *lines, ""]


def congestion(route_log):
    with open(route_log) as handle:
        text = handle.read()
    tables = re.findall(r"\[INFO GRT-0096\] Final congestion report:\n(.*?)\n\n", text, re.S)
    if not tables:
        raise SystemExit(f"excerpt: no congestion report in {route_log}")
    return tables[0].splitlines()


def signoff_summary(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        report = json.load(handle)
    figures = report["figures"]
    wanted = ("ir_drop_pct", "ir_drop_mv", "drc_violations", "drc_stock_markers", "router_violations",
              "wire_length_um", "power_mw")
    lines = [f"verdict {report['verdict']}"]
    lines += [f"{name} {figures[name]}" for name in wanted if name in figures]
    return lines


def ir_summary(folder):
    lines = []
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, "ir", f"{net}.log")
        with open(path) as handle:
            text = handle.read()
        report = text.split("EM analysis")[0]
        kept = [line for line in report.splitlines()
                if re.match(r"(Net|Total power|Worstcase voltage|Worstcase IR drop|Percentage drop)\s*:", line)]
        if len(kept) < 5:
            raise SystemExit(f"excerpt: no IR report in {path}")
        lines += kept
    return lines


def drc_summary(folder):
    path = os.path.join(folder, "drc", "violations.txt")
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if line.strip():
                counts[line.split()[0]] += 1
    return [f"{rule} {count}" for rule, count in sorted(counts.items())] or ["no markers"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("run", help="run number in runs/runs.rst")
    parser.add_argument("--build", default="build")
    arguments = parser.parse_args()
    signoff = os.path.join(arguments.build, "signoff", arguments.level)
    lines = [f"# {arguments.level}, run {arguments.run}: written by runs/excerpt.py from the flow's route log",
             "# and the sign-off run's report, IR logs and DRC markers", ""]
    lines += section("global routing congestion", congestion(os.path.join(arguments.build, arguments.level, "route.log")))
    lines += section("sign-off figures", signoff_summary(signoff))
    lines += section("static IR drop", ir_summary(signoff))
    lines += section("DRC markers by rule (stock classes, judged by sign-off against a stock block)", drc_summary(signoff))
    output = os.path.join("runs", "excerpts", f"{arguments.level}_summary.txt")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"excerpt: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
