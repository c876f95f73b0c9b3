#!/usr/bin/env python3
"""The slices' and the quad's timing views against flat timing and the quad's own analysis, in func mode
(tests/checks/README.rst, section Timing views)."""

import argparse
import concurrent.futures
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "checks"))
import flat_timing  # noqa: E402
from flat_timing import Miss, run, shown  # noqa: E402

LIMIT = 5.0
SDC = "constraints/rae_quad.sdc"
CORNERS = ("SS", "FF")
EDGE_KINDS = {"SS": ("setup", "hold"), "FF": ("hold",)}
PORT_KINDS = ("setup", "hold")
SLICES = tuple(f"u_slice{index}" for index in range(4))
GROUPS = ("sl*", "tkn_*", "dl_*", "axi_*")
SCRIPT = "tests/checks/view_check.tcl"
PER_NS = re.compile(r"^VIEW per_ns (\S+)$", re.MULTILINE)
FLAT_EDGE = re.compile(r"^VIEW flat (setup|hold) (\S+) (into|out) (.*)$", re.MULTILINE)
OWN_EDGE = re.compile(r"^VIEW own (setup|hold) (\S+) (into|out) (\S+)$", re.MULTILINE)
PORT = re.compile(r"^VIEW (own|shifted|wrapper) port (setup|hold) (\S+) (in|out) (\S+)$", re.MULTILINE)
PIN = re.compile(r"^VIEW (flat|own) pin (hold|setup) (\S+) (\S+)$", re.MULTILINE)
REFERENCE = re.compile(r"^VIEW own reference (\S+) (min|max) (\S+) (\S+)$", re.MULTILINE)
VERILOG_KEYWORDS = {"input", "output", "module", "wire"}


def number(text, what, log):
    try:
        return float(text)
    except ValueError:
        raise Miss(f"no {what} ({text}), log in {log}")


def per_ns(text, log):
    match = PER_NS.search(text)
    if not match:
        raise Miss(f"no time unit in {log}")
    return 1000.0 / float(match[1])


def clock_uncertainty(path):
    text = open(path).read()
    found = {}
    for side in ("setup", "hold"):
        match = re.search(rf"^\s*set_clock_uncertainty -{side} (\S+) \[get_pins u_slice\*/clk_core\]", text, re.MULTILINE)
        if not match:
            raise Miss(f"{path} sets no {side} uncertainty at the slices' clock pins")
        found[side] = match[1]
    return found


def prescribed_derate(view):
    """The early derate that a view's header asks its reader to give the view's cell."""
    with open(view) as handle:
        head = handle.read(4000)
    match = re.search(r"set_timing_derate -early -cell_delay (\S+)\)", head)
    if not match:
        raise Miss(f"{view} prescribes no early derate in its header")
    return match[1]


def wrapper_netlist(view, path):
    """One instance of the view's cell, every signal pin a port of the same name."""
    text = open(view).read()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.MULTILINE)
    if not cell:
        raise Miss(f"no cell in {view}")
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        high = re.search(r"bit_from\s*:\s*(\d+)", match[2])
        low = re.search(r"bit_to\s*:\s*(\d+)", match[2])
        if high and low:
            types[match[1]] = (int(high[1]), int(low[1]))
    ports = []
    for match in re.finditer(r'^\s*(bus|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*\n(.*?)direction\s*:\s*(\w+)', text, re.S | re.M):
        kind, name, body, direction = match[1], match[2], match[3], match[4]
        if "[" in name or name in ("VDD", "VSS"):
            continue
        width = ""
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", body)
            if not bus_type or bus_type[1] not in types:
                raise Miss(f"bus {name} of {view} has no known type")
            width = f"[{types[bus_type[1]][0]}:{types[bus_type[1]][1]}] "
        if direction not in ("input", "output"):
            raise Miss(f"pin {name} of {view} is {direction}")
        ports.append((direction, width, name))
    if len(ports) < 10:
        raise Miss(f"only {len(ports)} ports in {view}")
    with open(path, "w") as handle:
        handle.write(f"module quad_wrapper ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            handle.write(f"  {direction} {width}{name};\n")
        handle.write(f"  {cell[1]} u_quad ({', '.join(f'.{name}({name})' for _, _, name in ports)});\n")
        handle.write("endmodule\n")
    return len(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--slice-views", help="folder of rae_slice_{SS,FF}.lib, BUILD/rae_slice/abstract unless named")
    parser.add_argument("--quad-views", help="folder of rae_quad_{SS,FF}.lib, BUILD/handoff/rae_quad unless named")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.chdir(REPOSITORY)
    build = arguments.build
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    slice_views = arguments.slice_views or os.path.join(build, "rae_slice", "abstract")
    quad_views = arguments.quad_views or os.path.join(build, "handoff", "rae_quad")
    kit = os.path.join(build, "kit")
    database = os.path.join(build, "rae_quad", "final.odb")

    try:
        inputs = [SDC, database] + [os.path.join(slice_views, f"rae_slice_{c}.lib") for c in CORNERS] + \
                 [os.path.join(quad_views, f"rae_quad_{c}.lib") for c in CORNERS]
        for path in inputs:
            if not os.path.isfile(path):
                raise Miss(f"no {path}")
        uncertainty = clock_uncertainty(SDC)
        views = flat_timing.final_views(argparse.Namespace(
            slice_netlist=os.path.join(build, "signoff/rae_slice/layout/final.v"),
            quad_netlist=os.path.join(build, "signoff/rae_quad/layout/final.v"),
            slice_spef=os.path.join(build, "signoff/rae_slice/parasitics/{corner}.spef"),
            quad_spef=os.path.join(build, "signoff/rae_quad/parasitics/{corner}.spef")))
        flat_sdc = flat_timing.reference_sdc("func", SDC, work)
        liberty = {corner: flat_timing.mended_liberty(kit, corner, work) for corner in CORNERS}
        flat_spef = flat_timing.stitched(views, work)
        netlist = os.path.join(work, "quad_wrapper.v")
        wrapper_netlist(os.path.join(quad_views, "rae_quad_SS.lib"), netlist)

        def session(mode, corner, kinds, extra):
            folder = os.path.join(work, f"{mode}_{corner}")
            os.makedirs(folder, exist_ok=True)
            for name in os.listdir(folder):
                if name.endswith(".txt"):
                    os.remove(os.path.join(folder, name))
            environment = dict(os.environ, MODE=mode, KINDS=" ".join(kinds), LIBERTY=liberty[corner], REPORTS=folder,
                               **extra)
            tool = ["sta", "-no_init", "-no_splash", "-exit"] if mode not in ("own", "shifted") else ["openroad", "-exit", "-no_init", "-threads", "2"]
            log = os.path.join(folder, "session.log")
            return run(tool + [SCRIPT], log, environment), log

        def flat(corner):
            return session("flat", corner, EDGE_KINDS[corner], dict(
                NETLISTS=f"{os.path.abspath(views['rae_slice'][0])} {os.path.abspath(views['rae_quad'][0])}",
                SPEF=flat_spef[corner], SDC=flat_sdc, PINS="1"))

        def own(corner, edges):
            requests = os.path.join(work, f"edges_{corner}.txt")
            with open(requests, "w") as handle:
                for (kind, slice_name, direction), row in sorted(edges.items()):
                    handle.write(" ".join([kind, slice_name, direction] + row["own"]) + "\n")
            return session("own", corner, PORT_KINDS, dict(
                DATABASE=os.path.abspath(database), ABSTRACT=os.path.abspath(os.path.join(slice_views, f"rae_slice_{corner}.lib")),
                SPEF=os.path.abspath(views["rae_quad"][1][corner]), SDC=os.path.abspath(SDC), EDGES=requests,
                PIN_SETUP=uncertainty["setup"], PIN_HOLD=uncertainty["hold"], PINS="1"))

        def shifted(mode, corner, references):
            """the hand-off view in its wrapper, or the routed quad, under the same budgets at the clock ports"""
            extra = dict(SDC=os.path.abspath(SDC), REFERENCES=" ".join(
                f"{clock} {{min {times['min']} max {times['max']}}}" for clock, times in references.items()))
            if mode == "wrapper":
                view = os.path.abspath(os.path.join(quad_views, f"rae_quad_{corner}.lib"))
                extra.update(QUAD_VIEW=view, NETLIST=netlist, VIEW_EARLY=prescribed_derate(view))
            else:
                extra.update(DATABASE=os.path.abspath(database), SPEF=os.path.abspath(views["rae_quad"][1][corner]),
                             ABSTRACT=os.path.abspath(os.path.join(slice_views, f"rae_slice_{corner}.lib")),
                             PIN_SETUP=uncertainty["setup"], PIN_HOLD=uncertainty["hold"])
            return session(mode, corner, PORT_KINDS, extra)

        def corner_run(corner):
            text, log = flat(corner)
            scale = per_ns(text, log)
            edges = {}
            for kind, slice_name, direction, rest in FLAT_EDGE.findall(text):
                fields = rest.split()
                if len(fields) < 6:
                    raise Miss(f"flat timing found no {kind} path {direction} {slice_name} at {corner} ({rest}), log in {log}")
                edges[(kind, slice_name, direction)] = {"flat": number(fields[0], f"flat {kind} slack", log) * scale,
                                                        "path": f"{fields[1]} > {fields[2]} > {fields[3]}", "own": fields[4:]}
            expected = {(k, s, d) for k in EDGE_KINDS[corner] for s in SLICES for d in ("into", "out")}
            if set(edges) != expected:
                raise Miss(f"flat timing gave {len(edges)} of {len(expected)} slice edge paths at {corner}, log in {log}")
            pins = {"hold": {}, "setup": {}}
            for source, kind, name, value in PIN.findall(text):
                if source == "flat":
                    pins[kind][name] = {"flat": number(value, f"flat {kind} slack at {name}", log) * scale}
            for kind, rows in pins.items():
                if len({name.split("/")[0] for name in rows}) != len(SLICES):
                    raise Miss(f"flat timing gave {kind} paths into {len(rows)} slice pins, not into every slice, at {corner}, log in {log}")
            text, log = own(corner, edges)
            scale = per_ns(text, log)
            for source, kind, name, value in PIN.findall(text):
                if source == "own" and name in pins[kind]:
                    pins[kind][name]["view"] = number(value, f"own {kind} slack at {name}", log) * scale
            for kind, rows in pins.items():
                for name, row in rows.items():
                    if "view" not in row:
                        raise Miss(f"the quad's own analysis gave no {kind} slack at {name} at {corner}, log in {log}")
            for kind, slice_name, direction, value in OWN_EDGE.findall(text):
                edges[(kind, slice_name, direction)]["view"] = number(value, f"own {kind} slack {direction} {slice_name}", log) * scale
            for key, row in edges.items():
                if "view" not in row:
                    raise Miss(f"the quad's own analysis gave no {key[0]} slack {key[2]} {key[1]} at {corner}, log in {log}")
            references = {}
            for clock, side, _, value in REFERENCE.findall(text):
                references.setdefault(clock, {})[side] = number(value, f"{clock} reference", log)
            if not references or any(set(times) != {"min", "max"} for times in references.values()):
                raise Miss(f"the quad's own analysis gave no early and late reference arrivals at {corner}, log in {log}")
            ports = {}
            sources = [("reference", text, log)]
            for mode, side in (("shifted", "own"), ("wrapper", "view")):
                mode_text, mode_log = shifted(mode, corner, references)
                sources.append((side, mode_text, mode_log))
            for side, mode_text, mode_log in sources:
                factor = per_ns(mode_text, mode_log)
                found = {(kind, group, direction): value for _, kind, group, direction, value in PORT.findall(mode_text)}
                for kind in PORT_KINDS:
                    for group in GROUPS:
                        for direction in ("in", "out"):
                            value = found.get((kind, group, direction), "none")
                            row = ports.setdefault((kind, group, direction), {})
                            row[side] = None if value == "noports" else \
                                number(value, f"{side} {kind} slack of {group} {direction}puts at {corner}", mode_log) * factor
            return edges, ports, references, pins

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = dict(zip(CORNERS, pool.map(corner_run, CORNERS)))
    except Miss as miss:
        print(f"view_check: FAIL: {miss}")
        print(f"CHECK views FAIL cannot run: {str(miss).splitlines()[0]}")
        return 1

    misses = []
    lines = [f"{'corner':6} {'check':6} {'where':16} {'dir':4} {'path or ports':84} {'analysis':>9} {'view':>9} {'diff':>7}"]
    for corner in CORNERS:
        edges, ports, references, pins = results[corner]
        for (kind, slice_name, direction), row in sorted(edges.items()):
            difference = row["view"] - row["flat"]
            flag = "" if abs(difference) <= LIMIT else "  MISS" if difference > 0 else "  pessimistic"
            if flag == "  MISS":
                misses.append(f"{corner} {kind} {direction} {slice_name}: view {row['view']:+.1f} ps, flat {row['flat']:+.1f} ps")
            lines.append(f"{corner:6} {kind:6} {slice_name:16} {direction:4} {row['path'][:84]:84} {row['flat']:9.1f} "
                         f"{row['view']:9.1f} {difference:+7.1f}{flag}")
        for (kind, group, direction), row in sorted(ports.items()):
            if row["own"] is None or row["view"] is None:
                if row["own"] is not None or row["view"] is not None:
                    misses.append(f"{corner} {kind} {group} {direction}: ports in one analysis only")
                continue
            difference = row["view"] - row["own"]
            flag = "" if abs(difference) <= LIMIT else "  MISS" if difference > 0 else "  pessimistic"
            if flag == "  MISS":
                misses.append(f"{corner} {kind} {group} {direction}: quad view {row['view']:+.1f} ps, own {row['own']:+.1f} ps")
            lines.append(f"{corner:6} {kind:6} {'quad ' + group:16} {direction:4} "
                         f"{'ports ' + group + ' ' + direction + 'puts (with budgets at the reference registers: ' + format(row['reference'], '.1f') + ')':84} "
                         f"{row['own']:9.1f} {row['view']:9.1f} {difference:+7.1f}{flag}")
    # every slice input's hold slack: the view must be no more optimistic than flat timing. Setup at every
    # slice input is shown and not judged: the specification judges setup on each slice's worst path (above),
    # and flat timing judges every path at its real edge.
    summary = []
    for corner in CORNERS:
        for kind in ("hold", "setup"):
            pins = results[corner][3][kind]
            differences = sorted((row["view"] - row["flat"], name) for name, row in pins.items())
            optimistic = [(d, n) for d, n in differences if d > LIMIT]
            if kind == "hold":
                for difference, name in optimistic:
                    misses.append(f"{corner} hold into {name}: view {pins[name]['view']:+.1f} ps, flat {pins[name]['flat']:+.1f} ps")
            summary.append(f"{corner}: {kind} at {len(pins)} slice inputs, view minus flat from {differences[0][0]:+.1f} ps "
                           f"({differences[0][1]}) to {differences[-1][0]:+.1f} ps ({differences[-1][1]}), "
                           f"{len(optimistic)} more optimistic than flat by over {LIMIT:.0f} ps"
                           + ("" if kind == "hold" else " (shown, not judged)"))
            name_of_file = f"pins_{corner}.txt" if kind == "hold" else f"pins_setup_{corner}.txt"
            with open(os.path.join(work, name_of_file), "w") as handle:
                handle.write(f"{'pin':40} {'flat':>9} {'view':>9} {'diff':>7}\n")
                for difference, name in differences:
                    handle.write(f"{name:40} {pins[name]['flat']:9.1f} {pins[name]['view']:9.1f} {difference:+7.1f}\n")
    with open(os.path.join(work, "view_check.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("view_check: slack in ps; slice edges: analysis = flat timing, view = the quad through the slices' views;")
    print(f"view_check: quad ports: analysis = the quad's own, view = its hand-off view, both with the budgets moved to the")
    print(f"view_check:   clock ports (the references' early and late arrivals) and no port drivers; limit {LIMIT:.0f} ps")
    for line in lines:
        print(f"view_check:   {line}")
    for line in summary:
        print(f"view_check: slice inputs, {line}; per pin in {shown(work)}/pins_*.txt")
    for miss in misses:
        print(f"view_check: MISS: {miss}")
    worst = max([abs(r["view"] - r["flat"]) for c in CORNERS for r in results[c][0].values()] +
                [abs(r["view"] - r["own"]) for c in CORNERS for r in results[c][1].values() if r["own"] is not None and r["view"] is not None])
    print(f"CHECK views {'FAIL' if misses else 'PASS'} worst difference {worst:.1f} ps, {len(misses)} more optimistic "
          f"than the analysis by over {LIMIT:.0f} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
