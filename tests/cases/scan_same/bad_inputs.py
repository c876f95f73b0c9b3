#!/usr/bin/env python3
"""Runs tests/checks/scan_same.py on planted changes of a routed netlist, each of which must fail it.

Each case writes a copy of the netlist with one change and holds it against the original: two scan flip-flops'
SI nets swapped, a buffer on a scan output's path resized, a scan flip-flop's SE moved to another scan enable
net, a scan flip-flop removed, a statement that cannot be read, and a netlist that is missing. The original
against itself must pass. The script passes only when every case gives the verdict expected.
"""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "scan_same.py")


def scan_flops(text):
    """(start, end, name, SI net, SE net) of every scan flip-flop's statement, in file order."""
    found = []
    for match in re.finditer(r"\n\s*(SDF\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\((\\\S+\s|[^()]*?)\)", match.group(3)))
        found.append((match.start(), match.end(), match.group(2), pins.get("SI"), pins.get("SE")))
    return found


def cases(text):
    flops = scan_flops(text)
    if len(flops) < 2:
        raise SystemExit("bad_inputs: FAILED, fewer than two scan flip-flops in the netlist")
    first, second = flops[0], flops[1]
    out = {}
    # two SI nets swapped
    body_a = text[first[0]:first[1]].replace(f".SI({first[3]})", ".SI(@@SWAP@@)")
    body_b = text[second[0]:second[1]].replace(f".SI({second[3]})", f".SI({first[3]})")
    body_a = body_a.replace("@@SWAP@@", second[3])
    out["si_swapped"] = text[:first[0]] + body_a + text[first[1]:second[0]] + body_b + text[second[1]:]
    # a buffer that drives a scan output resized
    match = re.search(r"\n\s*(BUFx2_ASAP7_75t_\w+)\s+(\S+)\s*\([^;]*\.Y\(scan_out\[0\]\)\);", text)
    if not match:
        raise SystemExit("bad_inputs: FAILED, no BUFx2 drives scan_out[0]")
    out["buffer_resized"] = text[:match.start(1)] + match.group(1).replace("BUFx2", "BUFx3") + text[match.end(1):]
    # SE moved to another scan enable net
    other = next((flop for flop in flops if flop[4] != first[4]), None)
    if other is None:
        raise SystemExit("bad_inputs: FAILED, every scan flip-flop shares one SE net")
    body = text[first[0]:first[1]].replace(f".SE({first[4]})", f".SE({other[4]})")
    out["se_moved"] = text[:first[0]] + body + text[first[1]:]
    # a scan flip-flop removed
    out["flop_removed"] = text[:second[0]] + "\n" + text[second[1]:]
    # a statement that cannot be read
    out["unreadable"] = text.replace("endmodule", " this is not verilog ;\nendmodule", 1)
    return out


def run(base, changed, top):
    result = subprocess.run([sys.executable, CHECK, "--base", base, "--changed", changed, "--top", top],
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith("CHECK scan-same")]
    return result.returncode, (lines[-1] if lines else result.stdout.strip()[-200:] + result.stderr.strip()[-200:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="a routed netlist (build/rae_quad/final.v)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the planted copies")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    os.makedirs(arguments.work, exist_ok=True)
    problems = 0

    code, line = run(arguments.netlist, arguments.netlist, arguments.top)
    ok = code == 0 and "PASS" in line
    problems += not ok
    print(f"{'ok  ' if ok else 'BAD '} same netlist, must pass: exit {code}: {line}")

    planted = cases(text)
    planted["missing"] = None
    for name, changed_text in planted.items():
        path = os.path.join(arguments.work, f"{name}.v")
        if changed_text is None:
            if os.path.exists(path):
                os.remove(path)
        else:
            with open(path, "w") as handle:
                handle.write(changed_text)
        code, line = run(arguments.netlist, path, arguments.top)
        ok = code == 1 and "CHECK scan-same FAIL" in line
        problems += not ok
        print(f"{'ok  ' if ok else 'BAD '} {name}, must fail: exit {code}: {line}")
    if problems:
        print(f"check-scan-same-bad: FAILED, {problems} cases gave the wrong verdict")
        return 1
    print(f"check-scan-same-bad: passed, {len(planted) + 1} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
