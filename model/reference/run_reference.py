#!/usr/bin/env python3
"""Builds both testbenches with Verilator, runs every run with +trace and checks each trace against the reference model."""

import argparse
import glob
import json
import os
import subprocess
import sys

# the sources are read from REPOSITORY, by default the one that holds this file; --root names another, such as a
# patched copy that eco/apply.py wrote, which has no tests/ of its own, so --cases can name the bad traces' folders
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(REPOSITORY, "model", "reference")
LEVELS = ("rae_slice", "rae_quad")
CASES = os.path.join(REPOSITORY, "tests", "cases", "reference")


def build(level, work, threads):
    with open(os.path.join(REPOSITORY, "designs", f"{level}.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    models = sorted(glob.glob(os.path.join(REPOSITORY, "sim", "*.sv")))
    includes = [f"-I{os.path.join(REPOSITORY, path)}" for path in design["inc"] + bench["inc"]]
    command = (["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                "-j", str(threads), "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"), "-o", "bench"]
               + includes + models + [os.path.join(REPOSITORY, path) for path in design["files"] + bench["files"]])
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY)
    image = os.path.join(folder, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(image):
        raise RuntimeError(f"{level}: Verilator build failed, log in {log}")
    period = design["clocks"][0]["period_ns"]
    return image, bench["plusargs"], period, int(bench.get("seconds", 60))


def check(trace, level):
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_trace.py"), trace, "--level", level],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="/var/cache/rae/refmodel")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--level", choices=LEVELS, action="append")
    parser.add_argument("--root", help="folder holding designs/, rtl/, sim/ and tb/ (default: this file's repository)")
    parser.add_argument("--cases", action="append",
                        help="folder of bad traces, which may be given more than once (default: tests/cases/reference)")
    arguments = parser.parse_args()
    global REPOSITORY
    if arguments.root:
        REPOSITORY = os.path.abspath(arguments.root)
    # the benches are built and run from REPOSITORY, so the work folder is taken from here before that
    arguments.work = os.path.abspath(arguments.work)
    cases = [os.path.abspath(folder) for folder in arguments.cases or [CASES]]
    failed = []

    # the check must reject every bad trace kept with the tests
    bad_traces = sorted(trace for folder in cases for trace in glob.glob(os.path.join(folder, "*.trace")))
    if len(bad_traces) < 2:
        failed.append(f"fewer than two bad traces in {', '.join(cases)}")
    for trace in bad_traces:
        level = "rae_quad" if os.path.basename(trace).startswith("rae_quad") else "rae_slice"
        with open(trace) as handle:
            expected = [line[len("expect "):].strip() for line in handle if line.startswith("expect ")]
        code, text = check(trace, level)
        if code == 0 or not expected or expected[0] not in text:
            failed.append(f"bad trace {os.path.basename(trace)} was not rejected for its fault: {text}")
            print(f"reference: {os.path.basename(trace)}: {text}")
        else:
            print(f"reference: {os.path.basename(trace)} rejected ({expected[0]})")

    for level in arguments.level or LEVELS:
        try:
            image, runs, period, seconds = build(level, arguments.work, arguments.threads)
        except RuntimeError as error:
            failed.append(str(error))
            print(f"reference: {error}")
            continue
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", ",")
            trace = os.path.join(arguments.work, level, f"{name}.log")
            command = [image] + plusargs.split() + ["+trace", f"+period_ns={period}"]
            with open(trace, "w") as handle:
                try:
                    result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPOSITORY,
                                            timeout=10 * seconds)
                    code = result.returncode
                except subprocess.TimeoutExpired:
                    code = "timeout"
            with open(trace, errors="replace") as handle:
                passed = any(line.startswith("BENCH PASS") for line in handle)
            if code != 0 or not passed:
                failed.append(f"{level} {name}: the bench run failed (exit {code}), log in {trace}")
                print(f"reference: {level} {name}: bench run failed, log in {trace}")
                continue
            code, text = check(trace, level)
            print(f"reference: {level} {name}: {text}")
            if code != 0:
                failed.append(f"{level} {name}")

    if failed:
        print(f"reference: {len(failed)} failed: " + "; ".join(failed))
        return 1
    print("reference: every trace matches the model and every bad trace is rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
