#!/usr/bin/env python3
"""Flat timing of the quad with its four slices, in OpenSTA, one corner and mode a session."""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

import spef_stitch

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CORNERS = ("SS", "FF")
MODES = {"func": "constraints/rae_quad.sdc", "shift": "constraints/rae_quad_shift.sdc"}
RESULT = re.compile(r"^FLAT (setup|hold) (\S+) (\S+)$", re.MULTILINE)

# OpenSTA passes no rising edge through an ASAP7 clock gate whose ENA or SE is held at 1, because the
# condition on its falling-only arc disables the default arc, so the run-time copy drops that condition.
CLOCK_GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

PLACED_VIEWS = """
read_db {database}
foreach lib [split [string trim [read [open {liberty}]]] "\\n"] {{
  read_liberty $lib
}}
{extra}
source {kit}/tech/setRC.tcl
estimate_parasitics -placement -spef_file {spef}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master getType] in {{CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} || [regexp {{^(DECAP|FILLER)}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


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


def mended_liberty(kit, corner, work):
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
    mended = os.path.join(work, "lib", f"{corner}.list")
    with open(mended, "w") as handle:
        handle.write("\n".join(paths) + "\n")
    return mended


def placed_views(build, kit, work):
    """Netlists written from each level's placed database, with parasitics estimated from placement."""
    views = {}
    for level in ("rae_slice", "rae_quad"):
        database = os.path.join(build, level, "place.odb")
        if not os.path.isfile(database):
            raise Miss(f"no placed database {database}")
        netlist = os.path.join(work, f"{level}_place.v")
        spef = os.path.join(work, f"{level}_place.spef")
        extra = ""
        if level == "rae_quad":
            abstract = os.path.join(build, "rae_slice", "abstract", "rae_slice_SS.lib")
            if not os.path.isfile(abstract):
                raise Miss(f"no slice abstract {abstract}")
            extra = f"read_liberty {os.path.abspath(abstract)}"
        script = os.path.join(work, f"{level}_place.tcl")
        with open(script, "w") as handle:
            handle.write(PLACED_VIEWS.format(database=os.path.abspath(database),
                                              liberty=os.path.abspath(os.path.join(kit, "lib", "SS.list")),
                                              extra=extra, kit=os.path.abspath(kit), spef=os.path.abspath(spef),
                                              netlist=os.path.abspath(netlist)))
        for path in (netlist, spef):
            if os.path.exists(path):
                os.remove(path)
        run(["openroad", "-exit", "-no_init", "-threads", "2", script], script[:-4] + ".log")
        if not os.path.isfile(netlist) or not os.path.isfile(spef):
            raise Miss(f"openroad wrote no netlist or SPEF from {database}")
        views[level] = (netlist, {corner: spef for corner in CORNERS})
    return views


def final_views(arguments):
    views = {}
    for level, netlist, spef in (("rae_slice", arguments.slice_netlist, arguments.slice_spef),
                                 ("rae_quad", arguments.quad_netlist, arguments.quad_spef)):
        if not os.path.isfile(netlist):
            raise Miss(f"no final netlist {netlist} of {level}; it is written by a whole sign-off run")
        spefs = {corner: spef.format(corner=corner) for corner in CORNERS}
        for corner, path in spefs.items():
            if not os.path.isfile(path):
                raise Miss(f"no {corner} SPEF {path} of {level}: flat timing needs extracted parasitics of every level")
        views[level] = (netlist, spefs)
    return views


def session(corner, mode, sdc, liberty, views, flat, work, tree_built):
    folder = os.path.join(work, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, LIBERTY=liberty, REPORTS=folder, SDC=sdc, CLOCK_TREE_BUILT="1" if tree_built else "0",
                       NETLISTS=f"{os.path.abspath(views['rae_slice'][0])} {os.path.abspath(views['rae_quad'][0])}",
                       SPEF=flat[corner])
    text = run(["sta", "-no_init", "-no_splash", "-exit", "tests/checks/flat_timing.tcl"],
               os.path.join(folder, "sta.log"), environment)
    results = {kind: (worst, total) for kind, worst, total in RESULT.findall(text)}
    scale = re.search(r"^FLAT per_ns (\S+)$", text, re.MULTILINE)
    instances = re.search(r"^FLAT instances (\d+)$", text, re.MULTILINE)
    if set(results) != {"setup", "hold"} or not scale:
        raise Miss(f"sta gave no slack for {mode} at {corner}, log in {folder}/sta.log")
    per_ns = float(scale[1])
    slack = {}
    for kind, (worst, total) in results.items():
        try:
            slack[kind] = (float(worst) / per_ns, float(total) / per_ns)
        except ValueError:
            raise Miss(f"sta gave no {kind} slack for {mode} at {corner} ({worst}): nothing is timed, log in {folder}/sta.log")
    for kind in ("setup", "hold"):
        port = re.search(rf"^FLAT ports_{kind} (\S+)$", text, re.MULTILINE)
        try:
            slack[f"ports_{kind}"] = float(port[1]) / per_ns
        except (TypeError, ValueError):
            raise Miss(f"sta gave no {kind} slack with the ports for {mode} at {corner}, log in {folder}/sta.log")
    unannotated = re.search(r"^FLAT unannotated (\d+)", text, re.MULTILINE)
    partial = re.search(r"^FLAT partial (\d+)", text, re.MULTILINE)
    if not unannotated or not partial:
        raise Miss(f"sta gave no annotation count for {mode} at {corner}, log in {folder}/sta.log")
    return slack, int(instances[1]) if instances else 0, (int(unannotated[1]), int(partial[1])), folder


def stitched(views, work):
    """One flat SPEF per corner, made once for each distinct pair of files."""
    flat = {}
    made = {}
    for corner in CORNERS:
        quad, block = views["rae_quad"][1][corner], views["rae_slice"][1][corner]
        digest = hashlib.sha1()
        for path in (quad, block):
            with open(path, "rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 22), b""):
                    digest.update(chunk)
        key = digest.hexdigest()
        if key not in made:
            output = os.path.join(work, f"rae_quad_flat_{corner}.spef")
            try:
                spef_stitch.stitch(quad, block, output, log=lambda line: print(f"flat_timing: {corner}: {line}"))
            except spef_stitch.Fault as fault:
                raise Miss(f"cannot stitch the {corner} SPEFs: {fault}")
            made[key] = output
        flat[corner] = made[key]
    return flat


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--from", dest="source", choices=("final", "place"), default="final",
                        help="final: sign-off's netlists and SPEFs; place: placed databases with estimated parasitics")
    parser.add_argument("--build", default="build")
    parser.add_argument("--slice-netlist", default="build/signoff/rae_slice/layout/final.v")
    parser.add_argument("--quad-netlist", default="build/signoff/rae_quad/layout/final.v")
    parser.add_argument("--slice-spef", default="build/signoff/rae_slice/parasitics/{corner}.spef")
    parser.add_argument("--quad-spef", default="build/signoff/rae_quad/parasitics/{corner}.spef")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE in place of the mode's constraints")
    parser.add_argument("--work", default="build/checks/flat")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    os.chdir(REPOSITORY)
    modes = dict(MODES)
    for entry in arguments.sdc:
        mode, _, path = entry.partition("=")
        modes[mode] = path
    work = os.path.abspath(os.path.join(arguments.work, arguments.source))
    os.makedirs(work, exist_ok=True)
    kit = os.path.join(arguments.build, "kit")
    name = "flat-timing" if arguments.source == "final" else "flat-timing-estimate"

    try:
        for path in modes.values():
            if not os.path.isfile(path):
                raise Miss(f"no constraints {path}")
        views = final_views(arguments) if arguments.source == "final" else placed_views(arguments.build, kit, work)
        liberty = {corner: mended_liberty(kit, corner, work) for corner in CORNERS}
        flat = stitched(views, work)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {(mode, corner): pool.submit(session, corner, mode, os.path.abspath(sdc), liberty[corner], views, flat, work,
                                                   arguments.source == "final")
                       for mode, sdc in modes.items() for corner in CORNERS}
            results = {key: future.result() for key, future in futures.items()}
    except Miss as miss:
        print(f"flat_timing: FAIL: {miss}")
        print(f"CHECK {name} FAIL cannot run: {str(miss).splitlines()[0]}")
        return 1

    failures = []
    for (mode, corner), (slack, instances, (unannotated, partial), folder) in sorted(results.items()):
        (setup, setup_total), (hold, hold_total) = slack["setup"], slack["hold"]
        print(f"flat_timing: {mode} {corner}: setup {setup:+.3f} ns (TNS {setup_total:.3f}), hold {hold:+.3f} ns "
              f"(TNS {hold_total:.3f}), {instances} instances, {unannotated} loaded drivers without parasitics, "
              f"{partial} partly annotated, reports in {shown(folder)}")
        print(f"flat_timing: {mode} {corner}: with the ports, which sign-off judges on the quad with the slice's views: "
              f"setup {slack['ports_setup']:+.3f} ns, hold {slack['ports_hold']:+.3f} ns")
        if setup < 0:
            failures.append(f"setup {setup:+.3f} ns in {mode} at {corner}")
        if hold < 0:
            failures.append(f"hold {hold:+.3f} ns in {mode} at {corner}")
        if unannotated:
            failures.append(f"{unannotated} loaded drivers have no parasitics in {mode} at {corner}")
        if partial:
            failures.append(f"{partial} drivers are partly annotated in {mode} at {corner}")
    for failure in failures:
        print(f"flat_timing: FAIL: {failure}")
    setup = min(result[0]["setup"][0] for result in results.values())
    hold = min(result[0]["hold"][0] for result in results.values())
    print(f"CHECK {name} {'FAIL' if failures else 'PASS'} setup {setup:+.3f} ns hold {hold:+.3f} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
