#!/usr/bin/env python3
"""view_check on views written the old way (plain write_timing_model, no on-chip variation): it must fail.

Writes the slice's and the quad's SS and FF views the old way into WORK/views (nothing of them is kept in
the repository), runs tests/checks/view_check.py on them and passes only if the check reports misses."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
CORNERS = ("SS", "FF")


def write_view(build, level, corner, slice_views, view, log):
    environment = dict(os.environ, LEVEL=level, KIT=os.path.join(build, "kit"), OUT=os.path.join(build, level),
                       CORNER=corner, SLICE_VIEWS=slice_views, VIEW=view)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", os.path.join(HERE, "old_views.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=REPOSITORY)
    if result.returncode != 0 or not os.path.isfile(view):
        sys.exit(f"bad_views: no old-style {level} view at {corner}, log in {log}")

    # the current view's header, so that the old arcs are the one difference
    current = os.path.join(build, "rae_slice", "abstract") if level == "rae_slice" else os.path.join(build, "handoff", level)
    with open(os.path.join(current, f"{level}_{corner}.lib")) as handle:
        text = handle.read()
    if not text.startswith("/*") or "*/" not in text:
        sys.exit(f"bad_views: the current {level} view at {corner} has no header")
    with open(view) as handle:
        arcs = handle.read()
    with open(view, "w") as handle:
        handle.write(text[:text.index("*/") + 2] + "\n" + arcs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/views_bad")
    arguments = parser.parse_args()
    os.chdir(REPOSITORY)
    folder = os.path.abspath(os.path.join(arguments.work, "views"))
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for level in ("rae_slice", "rae_quad"):
            list(pool.map(lambda corner: write_view(arguments.build, level, corner, folder,
                                                    os.path.join(folder, f"{level}_{corner}.lib"),
                                                    os.path.join(folder, f"{level}_{corner}.log")), CORNERS))
    print(f"bad_views: old-style views of both levels at {' and '.join(CORNERS)} in {folder}")
    result = subprocess.run([sys.executable, "tests/checks/view_check.py", "--build", arguments.build,
                             "--work", os.path.join(arguments.work, "check"), "--slice-views", folder, "--quad-views", folder],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    misses = re.findall(r"^view_check: MISS: ", result.stdout, re.MULTILINE)
    if result.returncode != 0 and misses and re.search(r"^CHECK views FAIL worst", result.stdout, re.MULTILINE):
        print(f"bad_views: PASS: view_check fails on the old-style views with {len(misses)} misses")
        return 0
    print(f"bad_views: FAIL: view_check returned {result.returncode} with {len(misses)} misses on the old-style views")
    return 1


if __name__ == "__main__":
    sys.exit(main())
