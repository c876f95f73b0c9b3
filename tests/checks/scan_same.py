#!/usr/bin/env python3
"""Holds the scan paths of a changed netlist to those of its base.

Reads two flat Verilog netlists of one level (the routed netlists that write_verilog gives) and, for every scan sink,
traces its cone backward to the nearest register output, macro or hardened block pin, or top input. The sinks are
the SI, SE and CLK pins of every scan flip-flop (SDF*), the scan and clock pins of every instance that is not a
kit cell (the hardened slices and the register files), and every top output whose name starts with the given
prefix (scan_out). A combinational cell in a cone is traced through all its inputs, and a clock gate (ICG*) through
its CLK and SE pins, not its functional enable. Each cone is written as the cells' masters, instance names and
pins, so a cell added, removed, resized or reconnected anywhere on a scan path, its clock or its scan enable shows
as a difference. Net names are not compared.

The check passes only when both netlists parse completely, the sinks are the same and not none, and every cone is
the same. Anything that cannot be read fails it.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
KIT_SUFFIX = "_ASAP7_75t_"
STATEMENT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s*|[^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w$\[\]:]+)\s*=\s*(\\\S+|[\w$\[\]:']+)$")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path, errors="strict") as handle:
                text = strip_comments(handle.read())
        except (OSError, UnicodeDecodeError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise NetlistError(f"{path}: no module {top}")
        body = match.group(1)
        header_end = body.find(";")
        if header_end < 0:
            raise NetlistError(f"{path}: module {top} has no header")
        self.inputs, self.outputs = set(), set()
        self.instances = {}          # name -> (master, {pin: net})
        self.driver = {}             # net -> (instance, pin) or ("=", net) for an assign
        self.loads = {}              # net -> [(instance, pin)]
        for statement in body[header_end + 1:].split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in names.split(","):
                    name = clean(name)
                    if not name:
                        raise NetlistError(f"{path}: empty name in '{statement[:80]}'")
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                        range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                    elif kind == "inout":
                        raise NetlistError(f"{path}: inout port {name} is not handled")
                continue
            assign = ASSIGN.match(statement)
            if assign:
                target, source = clean(assign.group(1)), clean(assign.group(2))
                self.set_driver(path, target, ("=", source))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise NetlistError(f"{path}: statement not understood: '{statement[:100]}'")
            master, name, pins = clean(instance.group(1)), clean(instance.group(2)), instance.group(3)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    # a concatenation on a bus pin: its first net is the pin's highest bit
                    nets = [clean(part) for part in net[1:-1].split(",")]
                    if not all(nets):
                        raise NetlistError(f"{path}: empty bit in {name}/{pin}")
                    for bit, part in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = part
                else:
                    connections[pin] = clean(net)
            leftover = CONNECTION.sub("", pins).replace(",", "").strip()
            if leftover:
                raise NetlistError(f"{path}: connections of {name} not understood: '{leftover[:80]}'")
            if name in self.instances:
                raise NetlistError(f"{path}: instance {name} appears twice")
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if not net:
                    continue
                if self.is_kit(master) and pin in OUTPUT_PINS:
                    self.set_driver(path, net, (name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise NetlistError(f"{path}: module {top} has no instances")

    @staticmethod
    def is_kit(master):
        return KIT_SUFFIX in master

    def set_driver(self, path, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise NetlistError(f"{path}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net, depth=0):
        if net in self.memo:
            return self.memo[net]
        if depth > 400:
            raise NetlistError(f"cone through {net} is deeper than 400 cells (a loop?)")
        netlist = self.netlist
        if net in netlist.driver:
            driver = netlist.driver[net]
            if driver[0] == "=":
                text = self.net(driver[1], depth + 1)
            else:
                text = self.cell(driver[0], driver[1], depth)
        elif net in netlist.inputs:
            text = f"port {net}"
        elif re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            text = f"constant {net}"
        else:
            # no kit cell drives it: the pins of macros and hardened blocks on the net
            pins = sorted(f"{netlist.instances[name][0]} {name}/{pin}" for name, pin in netlist.loads.get(net, [])
                          if not netlist.is_kit(netlist.instances[name][0]))
            if not pins:
                raise NetlistError(f"net {net} has no driver")
            text = "block {" + "; ".join(pins) + "}"
        self.memo[net] = text
        return text

    def cell(self, name, out_pin, depth):
        master, connections = self.netlist.instances[name]
        head = f"{master} {name}/{out_pin}"
        short = master.split(KIT_SUFFIX)[0]
        if short.startswith("ICG"):
            inputs = [pin for pin in ("CLK", "SE") if pin in connections]
        elif "CLK" in connections:
            return head
        else:
            inputs = sorted(pin for pin in connections if pin not in OUTPUT_PINS)
        parts = [f"{pin}={self.net(connections[pin], depth + 1)}" for pin in inputs if connections[pin]]
        return head + "(" + ", ".join(parts) + ")"


def sinks(netlist, out_prefix):
    found = {}
    for name, (master, connections) in netlist.instances.items():
        short = master.split(KIT_SUFFIX)[0]
        if netlist.is_kit(master):
            if short.startswith("SDF"):
                for pin in ("SI", "SE", "CLK"):
                    if pin not in connections:
                        raise NetlistError(f"scan flip-flop {name} has no {pin} connection")
                    found[f"{name}/{pin}"] = connections[pin]
        else:
            for pin, net in connections.items():
                if not net or not re.search(r"scan|clk", pin, re.I):
                    continue
                # an input of the block: a kit cell or an assign drives the net, or it is a top input or a constant
                if net in netlist.driver or net in netlist.inputs or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    found[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        if port.startswith(out_prefix):
            found[f"port {port}"] = port
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="the base release's netlist")
    parser.add_argument("--changed", required=True, help="the changed netlist")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--out-prefix", default="scan_out", help="top outputs that end a chain")
    arguments = parser.parse_args()

    try:
        base = Netlist(arguments.base, arguments.top)
        changed = Netlist(arguments.changed, arguments.top)
        base_sinks, changed_sinks = sinks(base, arguments.out_prefix), sinks(changed, arguments.out_prefix)
        if not base_sinks:
            raise NetlistError(f"{arguments.base}: no scan sink found")
        problems = []
        for sink in sorted(set(base_sinks) ^ set(changed_sinks)):
            side = "base" if sink in base_sinks else "changed"
            problems.append(f"sink {sink} only in the {side} netlist")
        base_tracer, changed_tracer = Tracer(base), Tracer(changed)
        cells = set()
        same = 0
        for sink in sorted(set(base_sinks) & set(changed_sinks)):
            before = base_tracer.net(base_sinks[sink])
            after = changed_tracer.net(changed_sinks[sink])
            if before != after:
                problems.append(f"sink {sink}: cone differs\n  base:    {before[:300]}\n  changed: {after[:300]}")
            else:
                same += 1
                cells.update(re.findall(r"\S+ (\S+)/\w+", before))
    except NetlistError as error:
        print(f"CHECK scan-same FAIL {error}")
        return 1
    flops = sum(1 for sink in base_sinks if sink.endswith("/SI"))
    ports = sum(1 for sink in base_sinks if sink.startswith("port "))
    block_pins = len(base_sinks) - 3 * flops - ports
    if problems:
        for problem in problems[:40]:
            print(problem)
        print(f"CHECK scan-same FAIL {len(problems)} differences in {len(base_sinks)} scan sinks")
        return 1
    print(f"CHECK scan-same PASS {same} scan sinks have the same cones in both netlists: SI, SE and CLK of {flops} "
          f"scan flip-flops, {block_pins} scan and clock pins of blocks, {ports} scan outputs; {len(cells)} cells "
          f"on the cones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
