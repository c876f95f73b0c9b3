#!/usr/bin/env python3
"""The hand-off SDC of each level and mode read back in a plain OpenSTA session on the handed-off netlist and
SPEF with the kit's Liberty, its worst setup and hold slack at SS and FF held to sign-off's within 1 ps."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVELS = ("rae_slice", "rae_quad")
MODES = {"func": "{level}.sdc", "shift": "{level}_shift.sdc"}
CORNERS = ("SS", "FF")
TOLERANCE_PS = 1.0
RESULT = re.compile(r"^SDC_CHECK worst (setup|hold) (\S+)$", re.MULTILINE)

# OpenSTA passes no rising edge through an ASAP7 clock gate whose ENA or SE is held at 1 (shift mode holds SE),
# because the condition on its falling-only arc disables the default arc. Sign-off reads the sequential libraries
# without that condition, so the run-time copy here drops it too (as flat_timing.py does).
CLOCK_GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

# What chip integration cannot read: the sign-off helper, paths of this machine, the helper's words.
NOT_PLAIN = (
    (re.compile(r"^\s*source\s", re.MULTILINE), "a source command"),
    (re.compile(r"(?<![\w\]])/(opt|var|home|tmp|work|usr)/"), "a path of this machine"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|timing_model"), "a helper's name"),
)
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s.*$", re.MULTILINE)


class Miss(Exception):
    pass


def run(command, log, environment=None, timeout=3600):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Miss(f"{command[0]} ran past {timeout} s, log in {log}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        raise Miss(f"{command[0]} returned {result.returncode}, log in {log}:\n" + "\n".join(text.splitlines()[-8:]))
    return text


def mended_liberty(kit, corner, extra, work):
    """The kit's Liberty for the corner, the clock gates' condition dropped, then the extra views."""
    listing = os.path.join(kit, "lib", f"{corner}.list")
    if not os.path.isfile(listing):
        raise Miss(f"no Liberty list {listing}; run make kit")
    folder = os.path.join(work, "lib", corner)
    os.makedirs(folder, exist_ok=True)
    paths = []
    with open(listing) as handle:
        for path in handle.read().split():
            if not os.path.isfile(path):
                raise Miss(f"no Liberty file {path}")
            with open(path, errors="replace") as source:
                text = source.read()
            text, count = CLOCK_GATE_CONDITION.subn(r"\1", text)
            if count:
                path = os.path.join(folder, os.path.basename(path))
                with open(path, "w") as copy:
                    copy.write(text)
            paths.append(os.path.abspath(path))
    for path in extra:
        if not os.path.isfile(path):
            raise Miss(f"no Liberty file {path}")
        paths.append(os.path.abspath(path))
    mended = os.path.join(work, "lib", f"{corner}_{len(extra)}.list")
    with open(mended, "w") as handle:
        handle.write("\n".join(paths) + "\n")
    return mended


def plain(path):
    """Faults that keep the file from being plain SDC with every port budget resolved."""
    if not os.path.isfile(path):
        raise Miss(f"no hand-off SDC {path}; run make handoff")
    with open(path, errors="replace") as handle:
        text = handle.read()
    faults = [what for pattern, what in NOT_PLAIN if pattern.search(text)]
    delays = PORT_DELAY.findall(text)
    lines = PORT_DELAY.finditer(text)
    unresolved = [match.group(0) for match in lines if " -clock " not in match.group(0) or " -reference_pin " not in match.group(0)]
    if not delays:
        faults.append("no port budget")
    if unresolved:
        faults.append(f"{len(unresolved)} port budgets without a clock and reference register, first: {unresolved[0]}")
    return faults


OFFSET = re.compile(r"^# reference offset (\S+) (\S+) (\S+) (\S+) ps", re.MULTILINE)
PORT_POINT = re.compile(r"^(?:Startpoint|Endpoint): \S+\s+\((?:input|output) port clocked by (\S+)\)", re.MULTILINE)


def reference_offsets(path):
    """{(clock, corner): ps} from the writer's header: how far each clock's one reference register's arrival
    lies from sign-off's register at that corner, the larger of early and late."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    return {(clock, corner): max(abs(float(early)), abs(float(late))) for clock, corner, early, late in OFFSET.findall(text)}


def port_clocks(report):
    """The clocks of the ports at which the worst path of a report starts or ends."""
    if not os.path.isfile(report):
        raise Miss(f"no path report {report}")
    with open(report, errors="replace") as handle:
        text = handle.read()
    first = text.split("slack (")[0]
    return set(PORT_POINT.findall(first))


def digest(path, skip_date=False):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if skip_date and line.startswith(b"*DATE"):
                continue
            sha.update(line)
    return sha.hexdigest()


def signoff_slacks(folder, level, modes):
    """Sign-off's worst setup and hold slack (ns) of each mode and corner: report.json's figures, held to the
    timing step's own facts (timing/MODE/CORNER/sta.tsv) where that is there."""
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise Miss(f"no sign-off report {report}; run signoff run signoff/{level}.toml")
    try:
        with open(report) as handle:
            data = json.load(handle)
        figures = data["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Miss(f"cannot read the figures of {report}: {error}")
    if data.get("top") not in (None, level) and data.get("name") not in (None, level):
        raise Miss(f"{report} is of {data.get('top') or data.get('name')}, not {level}")
    slacks = {}
    for mode in modes:
        for corner in CORNERS:
            facts = os.path.join(folder, "timing", mode, corner, "sta.tsv")
            worst = {}
            if os.path.isfile(facts):
                with open(facts, errors="replace") as handle:
                    for line in handle:
                        fields = line.rstrip("\n").split("\t")
                        if fields[0] == "worst" and len(fields) == 3:
                            worst[{"max": "setup", "min": "hold"}.get(fields[1], fields[1])] = float(fields[2])
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Miss(f"{report} has no {key}")
                try:
                    value = float(figures[key])
                except (TypeError, ValueError):
                    raise Miss(f"{report}: {key} is {figures[key]!r}")
                if kind in worst and abs(worst[kind] - value) > 1e-6:
                    raise Miss(f"{report} gives {key} {value} but {facts} {worst[kind]}")
                slacks[(mode, corner, kind)] = value
    return slacks


def same_layout(build, level, handoff):
    """Sign-off's exported netlist and extracted SPEF against the handed-off ones, so that both time one layout."""
    pairs = ((os.path.join(build, "signoff", level, "layout", "final.v"), os.path.join(handoff, f"{level}.v"), False),)
    pairs += tuple((os.path.join(build, "signoff", level, "parasitics", f"{corner}.spef"), os.path.join(handoff, f"{level}.spef"), True)
                   for corner in CORNERS)
    for signoff, handed, skip in pairs:
        for path in (signoff, handed):
            if not os.path.isfile(path):
                raise Miss(f"no {path}")
        if digest(signoff, skip) != digest(handed, skip):
            raise Miss(f"sign-off's {signoff} differs from the hand-off's {handed}: sign-off did not time this layout")


def session(level, mode, corner, sdc, liberty, handoff, work):
    folder = os.path.join(work, level, mode, corner)
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, LIBERTY=liberty, NETLIST=os.path.join(handoff, f"{level}.v"), TOP=level,
                       SPEF=os.path.join(handoff, f"{level}.spef"), SDC=os.path.abspath(sdc), REPORTS=folder)
    log = os.path.join(folder, "sta.log")
    text = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(REPOSITORY, "tests/checks/sdc_check.tcl")],
               log, environment)
    if "SDC_CHECK done" not in text:
        raise Miss(f"sta did not finish {level} {mode} {corner}, log in {log}")
    begin, end = text.find("SDC_CHECK sdc begin"), text.find("SDC_CHECK sdc end")
    warnings = [line for line in text[begin:end].splitlines() if re.match(r"^(\[?WARNING|Warning|\[?ERROR|Error)", line)]
    if warnings:
        raise Miss(f"sta warns {len(warnings)} times on {sdc} ({level} {mode} {corner}), first: {warnings[0]}, log in {log}")
    worst = {}
    for kind, value in RESULT.findall(text):
        try:
            worst[kind] = float(value)
        except ValueError:
            raise Miss(f"sta gave {kind} slack {value!r} for {level} {mode} {corner}, log in {log}")
    for kind in ("setup", "hold"):
        if kind not in worst or abs(worst[kind]) > 1e20:
            raise Miss(f"sta gave no {kind} slack for {level} {mode} {corner}: nothing is timed, log in {log}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/sdc")
    parser.add_argument("--level", action="append", choices=LEVELS, help="a level to check (default: both)")
    parser.add_argument("--mode", action="append", choices=tuple(MODES), help="a mode to check (default: both)")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL:MODE=FILE",
                        help="read FILE in place of the level's hand-off SDC of that mode")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.chdir(REPOSITORY)
    levels = arguments.level or list(LEVELS)
    modes = arguments.mode or list(MODES)
    build = arguments.build
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    kit = os.path.join(build, "kit")

    sdcs = {(level, mode): os.path.join(build, "handoff", level, MODES[mode].format(level=level)) for level in levels for mode in modes}
    for entry in arguments.sdc:
        key, _, path = entry.partition("=")
        level, _, mode = key.partition(":")
        if (level, mode) not in sdcs or not path:
            print(f"sdc_check: --sdc {entry}: expected LEVEL:MODE=FILE for a checked level and mode")
            return 2
        sdcs[(level, mode)] = path

    failures = []
    try:
        for (level, mode), path in sorted(sdcs.items()):
            for fault in plain(path):
                failures.append(f"{level} {mode}: {path} is not plain SDC: {fault}")
        expected = {}
        for level in levels:
            handoff = os.path.join(build, "handoff", level)
            same_layout(build, level, handoff)
            for (mode, corner, kind), value in signoff_slacks(os.path.join(build, "signoff", level), level, modes).items():
                expected[(level, mode, corner, kind)] = value
        liberty = {}
        for level in levels:
            for corner in CORNERS:
                extra = [os.path.join(build, "handoff", "rae_slice", f"rae_slice_{corner}.lib")] if level == "rae_quad" else []
                liberty[(level, corner)] = mended_liberty(kit, corner, extra, work)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {(level, mode, corner): pool.submit(session, level, mode, corner, sdcs[(level, mode)], liberty[(level, corner)],
                                                          os.path.join(build, "handoff", level), work)
                       for level in levels for mode in modes for corner in CORNERS}
            results = {key: future.result() for key, future in futures.items()}
    except Miss as miss:
        for failure in failures:
            print(f"sdc_check: {failure}")
        print(f"sdc_check: FAIL: {miss}")
        print(f"CHECK sdc FAIL cannot run: {str(miss).splitlines()[0]}")
        return 1

    print(f"{'level':10} {'mode':6} {'corner':6} {'check':6} {'hand-off ns':>12} {'sign-off ns':>12} {'diff ps':>8}  verdict")
    largest = 0.0
    for level in levels:
        for mode in modes:
            for corner in CORNERS:
                for kind in ("setup", "hold"):
                    own, theirs = results[(level, mode, corner)][kind], expected[(level, mode, corner, kind)]
                    difference = (own - theirs) * 1000
                    largest = max(largest, abs(difference))
                    verdict = "ok" if abs(difference) <= TOLERANCE_PS else "MISS"

                    # A port path can differ by as much as its clock's reference register lies from sign-off's.
                    if verdict == "MISS":
                        report = os.path.join(work, level, mode, corner, kind + ".rpt")
                        offsets = reference_offsets(sdcs[(level, mode)])
                        clocks = port_clocks(report)
                        allowed = max((offsets.get((clock, corner), 0.0) for clock in clocks), default=0.0)
                        if clocks and abs(difference) <= TOLERANCE_PS + allowed:
                            verdict = f"ok, port path of {'/'.join(sorted(clocks))}, reference offset {allowed:.3f} ps"
                    print(f"{level:10} {mode:6} {corner:6} {kind:6} {own:12.6f} {theirs:12.6f} {difference:+8.3f}  {verdict}")
                    if verdict == "MISS":
                        failures.append(f"{level} {mode} {corner} {kind}: {own:.6f} ns read back, sign-off {theirs:.6f} ns "
                                        f"({difference:+.3f} ps), paths in {os.path.join(arguments.work, level, mode, corner, kind + '.rpt')}")
    for failure in failures:
        print(f"sdc_check: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"CHECK sdc {verdict} largest difference {largest:.3f} ps (limit {TOLERANCE_PS} ps, and on a port path "
          f"its clock's reference offset more)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
