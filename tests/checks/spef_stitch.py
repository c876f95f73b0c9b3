#!/usr/bin/env python3
"""Join the quad's SPEF and the slice's SPEF into one flat SPEF of the quad."""

import argparse
import os
import sys
import time

SAME = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION") + SAME


class Fault(Exception):
    pass


class Net:
    __slots__ = ("token", "name", "total", "connections", "capacitors", "resistors", "highest")

    def __init__(self, token, name, total):
        self.token = token
        self.name = name
        self.total = total
        self.connections = []
        self.capacitors = []
        self.resistors = []
        self.highest = 0


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = []
        self.nets = []
        if not os.path.isfile(path):
            raise Fault(f"no SPEF {path}")
        with open(path, errors="replace") as handle:
            self.read(handle)
        for keyword in HEADER:
            if keyword not in self.header:
                raise Fault(f"{path} has no {keyword} line")
        self.delimiter = self.header["*DELIMITER"]
        self.divider = self.header["*DIVIDER"]
        self.design = self.header["*DESIGN"].strip('"')

    def fail(self, number, reason):
        raise Fault(f"{self.path}:{number}: {reason}")

    def resolve(self, token, number):
        if token.startswith("*"):
            name = self.names.get(token)
            if name is None:
                self.fail(number, f"{token} is not in the name map")
            return name
        return token

    def read(self, handle):
        section = "header"
        net = None
        number = 0
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            # header, name map, ports
            if section in ("header", "names", "ports") and keyword != "*D_NET":
                if keyword in HEADER and section == "header":
                    self.header[keyword] = line.strip()[len(keyword):].strip()
                elif keyword in ("*NAME_MAP", "*PORTS") and len(words) == 1:
                    section = "names" if keyword == "*NAME_MAP" else "ports"
                elif section == "names" and len(words) == 2 and keyword[1:].isdigit():
                    self.names[keyword] = words[1]
                elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    self.ports.append(line.strip())
                else:
                    self.fail(number, f"cannot parse '{line.strip()}'")
                continue

            # nets
            if keyword == "*D_NET":
                if net is not None:
                    self.fail(number, f"net {net.token} has no *END")
                if len(words) != 3 or not number_like(words[2]):
                    self.fail(number, f"cannot parse '{line.strip()}'")
                net = Net(words[1], self.resolve(words[1], number), float(words[2]))
                section = "net"
            elif net is None:
                self.fail(number, f"cannot parse '{line.strip()}' outside a net")
            elif keyword in ("*CONN", "*CAP", "*RES") and len(words) == 1:
                section = keyword
            elif keyword == "*END" and len(words) == 1:
                self.nets.append(net)
                net = None
                section = "between"
            elif section == "*CONN" and keyword in ("*I", "*P") and len(words) >= 3:
                net.connections.append((keyword, words[1], " ".join(words[2:]), number))
            elif section == "*CAP" and len(words) in (3, 4) and keyword.isdigit() and number_like(words[-1]):
                net.capacitors.append((words[1:-1], words[-1], number))
                self.note_node(net, words[1])
            elif section == "*RES" and len(words) == 4 and keyword.isdigit() and number_like(words[3]):
                net.resistors.append((words[1:3], words[3], number))
                self.note_node(net, words[1])
                self.note_node(net, words[2])
            else:
                self.fail(number, f"cannot parse '{line.strip()}' in {section} of net {net.token}")
        if net is not None:
            self.fail(number, f"file ends inside net {net.token}")
        if not self.nets:
            self.fail(number, "no *D_NET in the file")

    def note_node(self, net, node):
        head, _, tail = node.rpartition(self.header.get("*DELIMITER", ":"))
        if head == net.token and tail.isdigit():
            net.highest = max(net.highest, int(tail))


def number_like(word):
    try:
        float(word)
    except ValueError:
        return False
    return True


class Pieces:
    """Union-find over nets, keyed ('quad', name) or (copy, name)."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            key, self.parent[key] = self.parent.get(key, key), root
        return root

    def join(self, first, second):
        self.parent.setdefault(first, first)
        self.parent.setdefault(second, second)
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def stitch(quad_path, slice_path, output, log=print):
    started = time.time()
    quad = Spef(quad_path)
    block = Spef(slice_path)
    for keyword in SAME:
        if quad.header[keyword] != block.header[keyword]:
            raise Fault(f"{keyword} differs: '{quad.header[keyword]}' in {quad_path}, "
                        f"'{block.header[keyword]}' in {slice_path}")
    delimiter = quad.delimiter
    divider = quad.divider

    # copies of the slice in the quad
    copies = set()
    for net in quad.nets:
        for kind, node, rest, number in net.connections:
            words = rest.split()
            if kind == "*I" and "*D" in words and words[words.index("*D") + 1:][:1] == [block.design]:
                copies.add(quad.resolve(node.rpartition(delimiter)[0], number))
    if not copies:
        raise Fault(f"{quad_path} connects no instance of {block.design}")
    order = sorted(copies)
    quad_top = max([int(token[1:]) for token in quad.names] + [0])
    slice_top = max([int(token[1:]) for token in block.names] + [0])
    base = {copy: quad_top + index * slice_top for index, copy in enumerate(order)}

    # slice port nets
    slice_nets = {net.name: net for net in block.nets}
    port_net = {}
    for net in block.nets:
        for kind, node, rest, number in net.connections:
            if kind == "*P":
                port_net[block.resolve(node, number)] = net.name

    # pieces joined at the slices' pins
    pieces = Pieces()
    quad_nets = {net.name: net for net in quad.nets}
    for net in quad.nets:
        for kind, node, rest, number in net.connections:
            if kind != "*I":
                continue
            head, _, port = node.rpartition(delimiter)
            instance = quad.resolve(head, number)
            if instance not in copies:
                continue
            if port not in port_net:
                raise Fault(f"{quad_path}:{number}: {instance}{delimiter}{port} on net {net.name} has no D_NET "
                            f"with port {port} in {slice_path}")
            pieces.join(("quad", net.name), (instance, port_net[port]))

    # each joined group becomes one net named after its first quad net
    members = {}
    for net in quad.nets:
        key = ("quad", net.name)
        if key in pieces.parent:
            members.setdefault(pieces.find(key), []).append((key, net))
    for copy in order:
        for net in block.nets:
            key = (copy, net.name)
            if key in pieces.parent:
                members.setdefault(pieces.find(key), []).append((key, net))
    placement = {}
    leader = {}
    next_node = {}
    for root, group in members.items():
        head_key, head_net = group[0]
        offset = 0
        for key, net in group:
            placement[key] = (head_net.token, offset)
            offset += net.highest + 1
        leader[root] = head_key
        next_node[root] = offset
    junction = {}

    def junction_node(copy, port, number, path):
        found = junction.get((copy, port))
        if found:
            return found
        if port not in port_net:
            raise Fault(f"{path}:{number}: port {port} of {copy} has no D_NET in {slice_path}")
        key = (copy, port_net[port])
        root = pieces.find(key)
        found = f"{placement[key][0]}{delimiter}{next_node[root]}"
        next_node[root] += 1
        junction[(copy, port)] = found
        return found

    def copy_token(copy, token):
        if token.startswith("*"):
            return f"*{base[copy] + int(token[1:])}"
        return f"{copy}{divider}{token}"

    def quad_node(token, number):
        head, mark, tail = token.rpartition(delimiter)
        if not mark:
            return token
        name = quad.resolve(head, number)
        if name in copies:
            return junction_node(name, tail, number, quad_path)
        if tail.isdigit() and name in quad_nets:
            key = ("quad", name)
            if key in placement:
                target, offset = placement[key]
                return f"{target}{delimiter}{offset + int(tail)}"
        return token

    def slice_node(copy, token, number):
        head, mark, tail = token.rpartition(delimiter)
        if not mark:
            return junction_node(copy, block.resolve(token, number), number, slice_path)
        name = block.resolve(head, number)
        if tail.isdigit() and name in slice_nets:
            key = (copy, name)
            if key in placement:
                target, offset = placement[key]
                return f"{target}{delimiter}{offset + int(tail)}"
        return f"{copy_token(copy, head)}{delimiter}{tail}"

    # lone slice nets under the copy's path
    for copy in order:
        for net in block.nets:
            key = (copy, net.name)
            if key not in pieces.parent:
                placement[key] = (copy_token(copy, net.token), 0)
                next_node[pieces.find(key)] = net.highest + 1

    counts = {"quad": 0, "joined": 0, "slice": 0, "pieces": 0, "grounded": 0}
    temporary = output + ".part"
    try:
        with open(temporary, "w") as handle:
            write = handle.write
            write('*SPEF "ieee 1481-1999"\n')
            write(f'*DESIGN "{quad.design}"\n')
            write(f'*DATE "{time.strftime("%H:%M:%S %A %B %d, %Y")}"\n')
            write(f"*VENDOR {quad.header['*VENDOR']}\n")
            write('*PROGRAM "spef_stitch.py"\n')
            write(f"*VERSION {quad.header['*VERSION']}\n")
            for keyword in SAME:
                write(f"{keyword} {quad.header[keyword]}\n")

            # name map, left out when neither file has one
            if quad.names or block.names:
                write("\n*NAME_MAP\n")
            for token, name in quad.names.items():
                write(f"{token} {name}\n")
            for copy in order:
                prefix = f"{copy}{divider}"
                for token, name in block.names.items():
                    write(f"*{base[copy] + int(token[1:])} {prefix}{name}\n")
            write("\n*PORTS\n")
            for line in quad.ports:
                write(line + "\n")

            def emit(token, group):
                connections, capacitors, resistors, total = [], [], [], 0.0
                for key, net in group:
                    total += net.total
                    copy = None if key[0] == "quad" else key[0]
                    for kind, node, rest, number in net.connections:
                        if copy is None:
                            head = node.rpartition(delimiter)[0]
                            if kind == "*I" and quad.resolve(head, number) in copies:
                                quad_node(node, number)
                                continue
                            connections.append(f"{kind} {node} {rest}")
                        elif kind == "*P":
                            junction_node(copy, block.resolve(node, number), number, slice_path)
                        else:
                            connections.append(f"*I {slice_node(copy, node, number)} {rest}")
                    rename = quad_node if copy is None else \
                        (lambda node, number, copy=copy: slice_node(copy, node, number))

                    # The reader adds a coupling capacitor only to a node whose own net is the D_NET's net, and a
                    # pin of a joined piece is on a lower net, so the capacitor is grounded at that pin instead.
                    pins = set() if key == group[0][0] else \
                        {node for kind, node, rest, number in net.connections if kind == "*I"}
                    for nodes, value, number in net.capacitors:
                        if len(nodes) == 2 and pins & set(nodes):
                            nodes = [nodes[0] if nodes[0] in pins else nodes[1]]
                            counts["grounded"] += 1
                        capacitors.append(" ".join(rename(node, number) for node in nodes) + " " + value)
                    for nodes, value, number in net.resistors:
                        resistors.append(" ".join(rename(node, number) for node in nodes) + " " + value)
                write(f"\n*D_NET {token} {total:.6g}\n*CONN\n")
                for line in connections:
                    write(line + "\n")
                write("*CAP\n")
                for index, line in enumerate(capacitors, 1):
                    write(f"{index} {line}\n")
                write("*RES\n")
                for index, line in enumerate(resistors, 1):
                    write(f"{index} {line}\n")
                write("*END\n")

            # quad nets, each joined group where its first quad net stood
            for net in quad.nets:
                key = ("quad", net.name)
                if key not in pieces.parent:
                    emit(net.token, [(key, net)])
                    counts["quad"] += 1
                    continue
                root = pieces.find(key)
                if leader[root] == key:
                    emit(net.token, members[root])
                    counts["joined"] += 1
                    counts["pieces"] += len(members[root])

            # the rest of each copy
            for copy in order:
                for net in block.nets:
                    key = (copy, net.name)
                    if key not in pieces.parent:
                        emit(placement[key][0], [(key, net)])
                        counts["slice"] += 1
    except Fault:
        os.remove(temporary)
        raise
    os.replace(temporary, output)
    log(f"spef_stitch: {len(order)} copies of {block.design} ({', '.join(order)}), {counts['quad']} quad nets, "
        f"{counts['joined']} nets joined from {counts['pieces']} pieces, {counts['slice']} slice nets, "
        f"{len(junction)} pins joined, {counts['grounded']} coupling capacitors grounded at joined pins, "
        f"{time.time() - started:.0f} s")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("quad", help="SPEF of the quad, with the slices as blocks")
    parser.add_argument("slice", help="SPEF of the slice")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        stitch(arguments.quad, arguments.slice, arguments.output)
    except Fault as fault:
        print(f"spef_stitch: FAIL: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
