#!/usr/bin/env python3
# ============================================================================
# trace_chains.py - scan chains of the top and partition netlists
# ============================================================================
"""Trace every scan chain backwards from its scan_out port.

usage: trace_chains.py TOP_NETLIST CHANNEL_NETLIST CELL_MODELS OUTPUT

Each chain of the top is followed from scan_out[n] through buffers,
inverters, assigns, scan flops (SCD to Q) and the partitions' own chains
until it reaches a scan_in port. OUTPUT gets one line for each chain:
chain number, length in flops and output polarity. The trace fails on a
chain that ends anywhere else, starts at another chain's input or holds no
flop, and when a scan flop lies on no chain.
"""

import re
import sys

CHAINS = 20
PARTITION_CHAINS = 4
PARTITION_CELL = "channel"
PARTITIONS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")

# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def output_pins(models_file):
    """Output pins of every kit cell, from its Verilog model"""
    outputs = {}
    module = None
    for line in open(models_file):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
            continue
        found = re.match(r"\s*output\s+(?:\[[^]]*\]\s*)?([\w\s,]+);", line)
        if found and module:
            outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}


def read_netlist(path):
    """Modules with port directions, instances (cell and pin to bit nets) and assigns"""
    items = tokens(open(path).read())
    modules = {}
    position = 0

    def bit_names(expression, widths):
        if expression and expression[0] == "{":
            names = []
            part = []
            for token in expression[1:-1] + [","]:
                if token == ",":
                    names.extend(bit_names(part, widths))
                    part = []
                else:
                    part.append(token)
            return names
        name = "".join(expression).lstrip("\\")
        if name in widths and widths[name] > 1:
            return [f"{name}[{bit}]" for bit in range(widths[name] - 1, -1, -1)]
        return [name]

    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(items[position + 1])
        modules[module.name] = module
        position = items.index(";", position) + 1
        while items[position] != "endmodule":
            end = items.index(";", position)
            statement = items[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = 1
                names = statement[1:]
                if names[0] == "[":
                    width = int(names[1]) - int(names[3]) + 1
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = name.lstrip("\\")
                    module.widths[name] = width
                    if keyword != "wire":
                        module.directions[name] = keyword
            elif keyword == "assign":
                equal = statement.index("=")
                left = bit_names(statement[1:equal], module.widths)
                right = bit_names(statement[equal + 1:], module.widths)
                for target, source in zip(left, right):
                    module.assigns[target] = source
            else:
                cell = keyword
                instance = statement[1].lstrip("\\")
                pins = {}
                index = 3
                while index < len(statement):
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        close = index + 2
                        while True:
                            if statement[close] == "(":
                                depth += 1
                            elif statement[close] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            close += 1
                        pins[pin] = bit_names(statement[index + 3:close], module.widths)
                        index = close + 1
                    else:
                        index += 1
                module.instances[instance] = (cell, pins)
    return modules


# ============================================================================
# Tracing
# ============================================================================


class Tracer:
    def __init__(self, module, outputs, partition_chains, partition_ports):
        self.module = module
        self.outputs = outputs
        self.partition_chains = partition_chains
        self.partition_ports = partition_ports
        self.drivers = {}
        for instance, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if self.is_output(cell, pin):
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        bit = f"{pin}[{width - 1 - offset}]" if width > 1 else pin
                        self.drivers[net] = (instance, bit)

    def is_output(self, cell, pin):
        if cell == PARTITION_CELL:
            return self.partition_ports.get(pin) == "output"
        return pin in self.outputs.get(cell, ())

    def input_net(self, instance, bit):
        cell, pins = self.module.instances[instance]
        found = re.match(r"(\w+)\[(\d+)\]$", bit)
        if found:
            nets = pins[found.group(1)]
            return nets[len(nets) - 1 - int(found.group(2))]
        return pins[bit][0]

    def flop_count(self):
        return sum(1 for cell, pins in self.module.instances.values() if "SCD" in pins and "SCE" in pins)

    def trace(self, port):
        """Start port, flop count, polarity and the flops at each end"""
        net = port
        length = 0
        polarity = 0
        last = first = None
        seen = set()
        while True:
            if net in seen:
                raise ValueError(f"loop at net {net}")
            seen.add(net)
            if net in self.module.assigns:
                net = self.module.assigns[net]
                continue
            if self.module.directions.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                return net, length, polarity, first, last
            if re.match(r"\d+'[bh]", net):
                raise ValueError(f"chain tied to {net}")
            if net not in self.drivers:
                raise ValueError(f"net {net} has no driver")
            instance, pin = self.drivers[net]
            cell, pins = self.module.instances[instance]
            if "SCD" in pins and "SCE" in pins:
                if pin not in ("Q", "Q_N"):
                    raise ValueError(f"{instance} drives the chain from pin {pin}")
                polarity ^= pin == "Q_N"
                length += 1
                last = last or instance
                first = instance
                net = self.input_net(instance, "SCD")
            elif BUFFERS.match(cell):
                net = self.input_net(instance, "A")
            elif INVERTERS.match(cell):
                polarity ^= 1
                net = self.input_net(instance, "A")
            elif cell == PARTITION_CELL:
                found = re.match(r"scan_out\[(\d+)\]$", pin)
                if not found:
                    raise ValueError(f"partition {instance} drives the chain from {pin}")
                start, inner, inner_polarity = self.partition_chains[int(found.group(1))]
                length += inner
                polarity ^= inner_polarity
                last = last or f"{instance}/{pin}"
                first = f"{instance}/{start}"
                net = self.input_net(instance, start)
            else:
                raise ValueError(f"chain ends at {cell} {instance} pin {pin}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    top_file, channel_file, models_file, output_file = sys.argv[1:]
    outputs = output_pins(models_file)
    for macro in ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist",
                  "RM_IHPSG13_1P_2048x64_c2_bm_bist"):
        outputs[macro] = {"A_DOUT"}
    errors = []

    # partition chains
    channel = read_netlist(channel_file)[PARTITION_CELL]
    inner = Tracer(channel, outputs, {}, {})
    partition_chains = {}
    partition_flops = inner.flop_count()
    for chain in range(PARTITION_CHAINS):
        try:
            start, length, polarity, first, last = inner.trace(f"scan_out[{chain}]")
        except ValueError as problem:
            errors.append(f"partition chain {chain} broken: {problem}")
            continue
        print(f"partition chain {chain}: {length} flops from {start}, {first} to {last}, polarity {polarity}")
        if start != f"scan_in[{chain}]":
            errors.append(f"partition chain {chain} starts at {start}")
        if length == 0:
            errors.append(f"partition chain {chain} holds no flop")
        partition_chains[chain] = (start, length, polarity)
    partition_total = sum(length for start, length, polarity in partition_chains.values())
    if partition_total != partition_flops:
        errors.append(f"partition: {partition_flops} scan flops, {partition_total} on chains")

    # top chains, through the partitions
    top = read_netlist(top_file)["cell_search"]
    outer = Tracer(top, outputs, partition_chains, channel.directions)
    instances = [name for name, (cell, pins) in top.instances.items() if cell == PARTITION_CELL]
    if sorted(instances) != PARTITIONS:
        errors.append(f"partition instances {sorted(instances)}")
    lengths = {}
    for chain in range(CHAINS):
        try:
            start, length, polarity, first, last = outer.trace(f"scan_out[{chain}]")
        except ValueError as problem:
            errors.append(f"chain {chain} broken: {problem}")
            continue
        print(f"chain {chain}: {length} flops from {start}, {first} to {last}, polarity {polarity}")
        if start != f"scan_in[{chain}]":
            errors.append(f"chain {chain} starts at {start}")
        if length == 0:
            errors.append(f"chain {chain} holds no flop")
        lengths[chain] = (length, polarity)
    total = outer.flop_count() + len(instances) * partition_flops
    on_chains = sum(length for length, polarity in lengths.values())
    print(f"scan flops {total}, on chains {on_chains}")
    if on_chains != total:
        errors.append(f"{total} scan flops, {on_chains} on chains")

    for problem in errors:
        print(f"ERROR {problem}")
    if errors or len(lengths) != CHAINS:
        print("FAIL trace_chains")
        sys.exit(1)
    with open(output_file, "w") as output:
        for chain in range(CHAINS):
            output.write(f"{chain} {lengths[chain][0]} {lengths[chain][1]}\n")
    print("PASS trace_chains")


if __name__ == "__main__":
    main()
