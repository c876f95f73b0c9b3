#!/usr/bin/env python3
"""Lists the nets of the base netlist that a metal-only change taps, with what drives each and what it feeds.

Reads the base release's routed netlist and a change file in the metal-only stage's edit format. Every net that a
'connect' names and no 'create_net' makes is a tapped net of the base: for each it prints the driver (instance,
master and pin, with the register's name where the driver is a flip-flop or the top input), its loads in the base,
and the spare pins that the change hangs on it. Every 'disconnect' prints the pin's net in the base. It fails when
the netlist cannot be read, when a tapped net or a disconnected pin is not in the base, or when a change line is
not understood.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "checks"))
from scan_same import Netlist, NetlistError  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the base release's routed netlist (final.v)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--change", required=True, help="the change file")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except NetlistError as error:
        print(f"taps: FAILED, {error}")
        return 1

    created, taps, disconnected, problems = set(), {}, [], []
    with open(arguments.change) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "create_net" and len(words) == 2:
                created.add(words[1])
            elif words[0] == "connect" and len(words) == 3:
                if words[2] not in created:
                    taps.setdefault(words[2], []).append(words[1])
            elif words[0] == "disconnect" and len(words) == 2:
                disconnected.append(words[1])
            elif words[0] in ("take",) and len(words) == 2:
                continue
            else:
                problems.append(f"line {number} not understood: {line.strip()}")

    def describe_driver(net):
        if net in netlist.inputs:
            return f"top input {net}"
        driver = netlist.driver.get(net)
        if driver is None:
            return "no driver in the base"
        if driver[0] == "=":
            return f"assign from {driver[1]}"
        name, pin = driver
        master = netlist.instances[name][0]
        kind = "register " if "CLK" in netlist.instances[name][1] and not master.startswith("ICG") else ""
        return f"{kind}{name}/{pin} ({master})"

    print(f"# nets of {arguments.netlist} tapped by {arguments.change} (eco/rae_quad/taps.py)")
    for net in sorted(taps):
        if net not in netlist.driver and net not in netlist.inputs and net not in netlist.loads:
            problems.append(f"tapped net {net} is not in the base netlist")
            continue
        loads = sorted(f"{name}/{pin}" for name, pin in netlist.loads.get(net, []))
        shown = ", ".join(loads[:6]) + (f" and {len(loads) - 6} more" if len(loads) > 6 else "")
        print(f"{net}: driven by {describe_driver(net)}; {len(loads)} loads in the base ({shown}); "
              f"the change adds {', '.join(sorted(set(taps[net])))}")
    for pin in disconnected:
        name, _, pin_name = pin.rpartition("/")
        if name not in netlist.instances or pin_name not in netlist.instances[name][1]:
            problems.append(f"disconnected pin {pin} is not in the base netlist")
            continue
        net = netlist.instances[name][1][pin_name]
        print(f"disconnect {pin}: in the base on {net}, driven by {describe_driver(net)}")
    if problems:
        for problem in problems:
            print(f"taps: {problem}")
        print("taps: FAILED")
        return 1
    print(f"taps: {len(taps)} tapped nets, {len(disconnected)} pins disconnected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
