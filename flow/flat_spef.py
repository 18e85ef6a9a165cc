#!/usr/bin/env python3
# ============================================================================
# flat_spef.py - top and partition SPEF joined into one flat SPEF
# ============================================================================
#
# usage: flat_spef.py OUTPUT TOP_SPEF PARTITION_SPEF INSTANCE...
#
# OpenSTA keeps a net's parasitics under the net at the top of its
# hierarchy, so a partition SPEF read with -path leaves every net that
# crosses the partition boundary with only its top part. Here each such net
# gets the partition's part of the wire appended at the boundary pin, and
# every other partition net is written once for each instance.

import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")

# Internal nodes of a partition's boundary net, renumbered into the top net
# above every node that the top net has
NODE_OFFSET = 1000000


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, capacitance):
        self.name = name
        self.capacitance = float(capacitance)
        self.connections = []
        self.caps = []
        self.resistors = []


def expand(line, name_map):
    if "*" not in line or not name_map:
        return line
    words = line.split()
    for index, word in enumerate(words):
        if word[0] != "*" or not word[1:2].isdigit():
            continue
        key, colon, suffix = word[1:].partition(":")
        if key not in name_map:
            raise SpefError(f"name map has no *{key}")
        words[index] = name_map[key] + colon + suffix
    return " ".join(words)


def read_spef(path):
    """Yield ('header', lines), ('ports', word lists) and ('net', Net) in order."""
    name_map = {}
    section = "header"
    header = []
    ports = []
    net = None
    part = None
    with open(path) as spef:
        for raw in spef:
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if section == "header":
                if line == "*NAME_MAP":
                    section = "name_map"
                    continue
                if line == "*PORTS":
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    yield "header", header
                    yield "ports", ports
                    section = "nets"
                else:
                    header.append(line)
                    continue
            if section == "name_map":
                if line == "*PORTS":
                    section = "ports"
                    continue
                if line.startswith("*D_NET"):
                    yield "header", header
                    yield "ports", ports
                    section = "nets"
                else:
                    index, name = line.split(None, 1)
                    name_map[index.lstrip("*")] = name
                    continue
            if section == "ports":
                if line.startswith("*D_NET"):
                    yield "header", header
                    yield "ports", ports
                    section = "nets"
                else:
                    ports.append(expand(line, name_map).split())
                    continue
            line = expand(line, name_map)
            words = line.split()
            if words[0] == "*D_NET":
                net = Net(words[1], words[2])
                part = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
            elif words[0] == "*END":
                yield "net", net
                net = None
            elif net is None:
                raise SpefError(f"{path}: line outside a net: {line}")
            elif part == "*CONN":
                net.connections.append(words)
            elif part == "*CAP":
                net.caps.append(words)
            elif part == "*RES":
                net.resistors.append(words)
            else:
                raise SpefError(f"{path}: unexpected line in {net.name}: {line}")
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")


def local(name):
    """A partition name under its instance: the partition's own dividers are
    part of its flat names, so they are escaped."""
    return re.sub(r"(?<!\\)/", r"\/", name)


def split_node(node):
    position = node.rfind(":")
    if position < 0:
        return node, None
    return node[:position], node[position + 1:]


class Partition:
    """A partition SPEF's boundary nets and the renaming of its nodes."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.ports = set()
        self.boundary = {}
        for kind, item in read_spef(path):
            if kind == "header":
                self.header = item
            elif kind == "ports":
                self.ports = {words[0] for words in item}
            else:
                pins = [words[1] for words in item.connections if words[0] == "*P"]
                if len(pins) > 1:
                    raise SpefError(f"{path}: net {item.name} joins ports {', '.join(pins)}")
                if pins:
                    self.boundary[pins[0]] = item
        self.port_of_net = {net.name: port for port, net in self.boundary.items()}

    def rename(self, instance, node, merges):
        if node in self.ports:
            return f"{instance}:{node}"
        prefix, suffix = split_node(node)
        if suffix is None:
            raise SpefError(f"{self.path}: node {node} is neither a port nor a net or pin node")
        port = self.port_of_net.get(prefix)
        if suffix.isdigit() and port is not None and (instance, port) in merges:
            top_net, order = merges[(instance, port)]
            return f"{top_net}:{NODE_OFFSET * (order + 1) + int(suffix)}"
        return f"{instance}/{local(prefix)}:{suffix}"


def write_net(out, name, capacitance, connections, caps, resistors):
    out.write(f"*D_NET {name} {capacitance:.6g}\n*CONN\n")
    for words in connections:
        out.write(" ".join(words) + "\n")
    out.write("*CAP\n")
    for index, words in enumerate(caps, 1):
        out.write(f"{index} {' '.join(words[1:])}\n")
    out.write("*RES\n")
    for index, words in enumerate(resistors, 1):
        out.write(f"{index} {' '.join(words[1:])}\n")
    out.write("*END\n\n")


def partition_part(partition, instance, net, merges):
    """Connections, caps and resistors of a partition net for one instance."""
    connections = []
    for words in net.connections:
        if words[0] == "*P":
            continue
        connections.append([words[0], f"{instance}/{local(words[1])}"] + words[2:])
    caps = []
    for words in net.caps:
        nodes = [partition.rename(instance, node, merges) for node in words[1:-1]]
        caps.append([words[0]] + nodes + [words[-1]])
    resistors = []
    for words in net.resistors:
        nodes = [partition.rename(instance, node, merges) for node in words[1:3]]
        resistors.append([words[0]] + nodes + words[3:])
    return connections, caps, resistors


def main(arguments):
    if len(arguments) < 4:
        raise SpefError("usage: flat_spef.py OUTPUT TOP_SPEF PARTITION_SPEF INSTANCE...")
    output, top_path, partition_path = arguments[:3]
    instances = arguments[3:]
    partition = Partition(partition_path)

    # Boundary pins of each top net, in order, and the top's units
    merges = {}
    top_header = []
    for kind, item in read_spef(top_path):
        if kind == "header":
            top_header = item
        elif kind == "net":
            order = 0
            for words in item.connections:
                instance, pin = split_node(words[1])
                if words[0] == "*I" and instance in instances:
                    merges[(instance, pin)] = (item.name, order)
                    order += 1
    for unit in UNITS:
        top_lines = [line for line in top_header if line.startswith(unit + " ")]
        partition_lines = [line for line in partition.header if line.startswith(unit + " ")]
        if top_lines != partition_lines:
            raise SpefError(f"{unit} differs: {top_lines} and {partition_lines}")
    found = {instance for instance, pin in merges}
    if found != set(instances):
        raise SpefError(f"top SPEF reaches instances {sorted(found)}, expected {sorted(instances)}")

    joined = 0
    written = 0
    with open(output, "w") as out:
        for kind, item in read_spef(top_path):
            if kind == "header":
                out.write("\n".join(item) + "\n\n")
            elif kind == "ports":
                out.write("*PORTS\n" + "".join(" ".join(words) + "\n" for words in item) + "\n")
            else:
                capacitance = item.capacitance
                connections = list(item.connections)
                caps = list(item.caps)
                resistors = list(item.resistors)
                for words in item.connections:
                    instance, pin = split_node(words[1])
                    if words[0] != "*I" or instance not in instances:
                        continue
                    inner = partition.boundary.get(pin)
                    if inner is None:
                        continue
                    part = partition_part(partition, instance, inner, merges)
                    capacitance += inner.capacitance
                    connections += part[0]
                    caps += part[1]
                    resistors += part[2]
                    joined += 1
                write_net(out, item.name, capacitance, connections, caps, resistors)
                written += 1

        # Every partition net but those joined above, once for each copy
        for instance in instances:
            for kind, item in read_spef(partition_path):
                if kind != "net":
                    continue
                port = partition.port_of_net.get(item.name)
                if port is not None and (instance, port) in merges:
                    continue
                connections, caps, resistors = partition_part(partition, instance, item, merges)
                if port is not None:
                    connections.insert(0, ["*I", f"{instance}:{port}"] +
                                       next(words for words in item.connections if words[0] == "*P")[2:3])
                write_net(out, f"{instance}/{local(item.name)}", item.capacitance, connections, caps, resistors)
                written += 1

    print(f"flat_spef: {written} nets, {joined} boundary nets joined, "
          f"{len(partition.boundary)} boundary nets in the partition, instances {' '.join(instances)}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (SpefError, OSError, ValueError, IndexError) as error:
        print(f"flat_spef: {error}", file=sys.stderr)
        sys.exit(1)
