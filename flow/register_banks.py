#!/usr/bin/env python3
# ============================================================================
# register_banks.py - flops, clock and load fraction of each register
# ============================================================================
#
# usage: register_banks.py SINKS COVERAGE SCOPE OUTPUT
#
# SINKS is the sinks.tsv of power_breakdown.tcl, COVERAGE a Verilator line
# coverage file of the workload run and SCOPE the level's hierarchy in it as
# Verilator names it (cell_search_tb.dut.u_channel*). A register loads in
# every cycle in which one of its assignments outside the reset branch runs.

import collections
import os
import re
import sys

PROJECT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Yosys names a register's flops NAME[bit]$_TYPE_, with E in TYPE when the
# register has an enable
FLOP = re.compile(r"^(?:(?P<path>.*)/)?(?P<register>[^/]+?)(?P<bits>(?:\[\d+\])*)\$_(?P<type>[A-Z0-9]+)_(?P<pins>[A-Z0-9]*)_$")


class BankError(Exception):
    pass


def read_sinks(path):
    registers = collections.OrderedDict()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        needed = ["instance", "unit", "pin", "clock", "clock_pin_mw", "tree_mw", "branch_mw"]
        if any(name not in header for name in needed):
            raise BankError(f"{path}: header lacks one of {needed}")
        for number, line in enumerate(stream, 2):
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(row) != len(header):
                raise BankError(f"{path}, line {number} unparsed: {line.rstrip()}")
            if row["pin"] != "CLK":
                continue
            match = FLOP.match(row["instance"])
            if not match:
                key = (row["unit"], os.path.dirname(row["instance"]), "unnamed", False)
            else:
                enable = "E" in match["type"]
                key = (row["unit"], match["path"] or "", match["register"], enable)
            bank = registers.setdefault(key, {"flops": 0, "clocks": set(), "clock_pin": 0.0, "tree": 0.0, "branch": 0.0})
            bank["flops"] += 1
            bank["clocks"].add(row["clock"])
            for name, column in (("clock_pin", "clock_pin_mw"), ("tree", "tree_mw"), ("branch", "branch_mw")):
                bank[name] += float(row[column])
    if not registers:
        raise BankError(f"{path} holds no flop")
    return registers


def read_coverage(path):
    points = []
    with open(path, encoding="latin-1") as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            match = re.match(r"^C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                raise BankError(f"{path}, line {number} unparsed")
            fields = dict(item.split("\x02", 1) for item in match[1].split("\x01") if item)
            # the two arms of a ?: count its outcomes, not the statement
            if fields.get("t") not in ("line", "branch") or fields.get("o", "").startswith("cond_"):
                continue
            lines = set()
            for span in filter(None, fields.get("S", "").split(",")):
                low, _, high = span.partition("-")
                lines.update(range(int(low), int(high or low) + 1))
            points.append({"file": fields["f"], "line": int(fields["l"]), "kind": fields.get("o", ""),
                           "lines": lines, "hier": fields["h"], "count": int(match[2])})
    if not points:
        raise BankError(f"{path} holds no line or branch point")
    return points


def without_selects(text):
    while re.search(r"\[[^\[\]]*\]", text):
        text = re.sub(r"\[[^\[\]]*\]", "", text)
    return text


# Elements of each unpacked array declared in a file, with the sizes that its
# own parameters or the package give
def read_arrays(path):
    texts = []
    for source in (path, os.path.join(PROJECT, "rtl", "channel", "channel_pkg.sv")):
        with open(source) as stream:
            texts.append(stream.read())
    values = {}
    for name, value in re.findall(r"\b(?:localparam|parameter)\s+(?:int\s+)?(\w+)\s*=\s*(\d+)", "\n".join(texts)):
        values[name] = int(value)
    arrays = {}
    for name, dimensions in re.findall(r"^\s*logic\b[^;=]*?\b(\w+)\s*((?:\[[^\]]+\]\s*)+);", texts[0], re.M):
        elements = 1
        for dimension in re.findall(r"\[([^\]]+)\]", dimensions):
            bounds = [re.sub(r"\b[A-Za-z_]\w*\b", lambda word: str(values.get(word[0], word[0])), bound)
                      for bound in dimension.split(":")]
            if not all(re.match(r"^[\d\s()+*/-]+$", bound) for bound in bounds):
                raise BankError(f"{path}: size of {name} [{dimension}] unknown")
            numbers = [eval(bound) for bound in bounds]
            elements *= abs(numbers[0] - numbers[1]) + 1 if len(numbers) == 2 else numbers[0]
        arrays[name] = elements
    return arrays


# Assignments of each register in each always_ff block, the reset branch aside
def read_assignments(path):
    with open(path) as stream:
        text = [re.sub(r"//.*", "", line) for line in stream.read().split("\n")]
    blocks = []
    index = 0
    while index < len(text):
        if not re.match(r"\s*always_ff\b", text[index]):
            index += 1
            continue
        block = {"line": index + 1, "assignments": collections.defaultdict(list), "looped": set()}
        resets = re.findall(r"negedge\s+(\w+)", text[index])
        depth = 0
        reset_depth = None
        loop_depths = []
        while index < len(text):
            line = text[index]
            index += 1
            if any(re.search(rf"\bif\s*\(\s*!\s*{reset}\s*\)", line) for reset in resets):
                reset_depth = depth
            if re.search(r"\bfor\s*\(", line):
                loop_depths.append(depth)
            target = line.split("<=")[0].strip() if "<=" in line else ""
            if reset_depth is None and (target.startswith("{") or re.match(r"^\w+(\s*\[.*\])*$", target)):
                for name in re.findall(r"\b([A-Za-z_]\w*)\b", without_selects(target)):
                    block["assignments"][name].append(index)
                    if loop_depths:
                        block["looped"].add(name)
            for word in re.findall(r"\b(begin|end)\b", line):
                depth += 1 if word == "begin" else -1
                if word == "end" and depth == reset_depth:
                    reset_depth = None
                if word == "end" and loop_depths and depth == loop_depths[-1]:
                    loop_depths.pop()
            if depth == 0:
                break
        blocks.append(block)
    return blocks


def driving_register(path, name):
    with open(path) as stream:
        text = re.sub(r"//.*", "", stream.read())
    sources = set()
    for right in re.findall(rf"\b{name}\b[^;=<>!]*?=\s*([^;]+);", text):
        right = without_selects(right).strip()
        if re.match(r"^\w+$", right):
            sources.add(right)
    return sources.pop() if len(sources) == 1 else None


def rtl_file(coverage_file):
    relative = coverage_file.split("/rtl/", 1)
    if len(relative) != 2:
        raise BankError(f"coverage file {coverage_file} is not under rtl/")
    path = os.path.join(PROJECT, "rtl", relative[1])
    if not os.path.isfile(path):
        raise BankError(f"no file {path}")
    return path


def main(argv):
    if len(argv) != 5:
        raise BankError("usage: register_banks.py SINKS COVERAGE SCOPE OUTPUT")
    sinks_path, coverage_path, scope, output = argv[1:]
    for path in (sinks_path, coverage_path):
        if not os.path.isfile(path):
            raise BankError(f"no file {path}")
    registers = read_sinks(sinks_path)
    points = read_coverage(coverage_path)
    parsed = {}
    arrays = {}
    source_of = {}

    rows = []
    for (unit, path, register, enable), bank in registers.items():
        scope_path = path
        name = register
        if "." in register:
            scope_path, name = (path + "." + register.rsplit(".", 1)[0]).strip("."), register.rsplit(".", 1)[1]
        hier = ".".join(filter(None, [scope] + scope_path.split("/")))
        mine = [point for point in points if point["hier"] == hier]
        loads = edges = bank_loads = None
        elements = 1
        notes = []
        if register == "unnamed":
            notes.append("no register name")
        elif not mine:
            notes.append("no coverage point names this instance alone")
        else:
            files = sorted({point["file"] for point in mine})
            found = []
            for coverage_file in files:
                source_of[coverage_file] = rtl_file(coverage_file)
                blocks = parsed.setdefault(source_of[coverage_file], read_assignments(source_of[coverage_file]))
                found += [(coverage_file, block) for block in blocks if name in block["assignments"]]

            # Synthesis names some flops after the port or wire that a
            # register drives; the register is then the one source of it
            if not found:
                for coverage_file in files:
                    alias = driving_register(source_of[coverage_file], name)
                    found += [(coverage_file, block) for block in parsed[source_of[coverage_file]]
                              if alias in block["assignments"]]
                    if found:
                        notes.append(f"{alias} in the RTL")
                        name = alias
                        break

            if len(found) != 1:
                notes.append(f"{len(found)} always blocks assign {name}")
            else:
                coverage_file, block = found[0]
                here = [point for point in mine if point["file"] == coverage_file]
                heads = [point for point in here if point["line"] == block["line"] and point["kind"] == "block"]
                if len(heads) != 1:
                    raise BankError(f"{coverage_file}:{block['line']}: {len(heads)} block points for {hier}")
                edges = heads[0]["count"]
                source = source_of[coverage_file]
                elements = arrays.setdefault(source, read_arrays(source)).get(name, 1)
                taken = {}
                executions = 0
                for line in block["assignments"][name]:
                    holding = [point for point in here if line in point["lines"]]
                    if not holding:
                        raise BankError(f"{coverage_file}:{line}: assignment of {name} in no coverage point")
                    point = min(holding, key=lambda point: len(point["lines"]))
                    taken[(point["line"], point["kind"], tuple(sorted(point["lines"])))] = point["count"]
                    executions += point["count"]
                bank_loads = min(sum(taken.values()), edges)
                loads = executions if elements > 1 else bank_loads
                if len(taken) > 1:
                    notes.append(f"{len(taken)} branches")
                # A loop's body counts once for each element that it assigns
                if name in block["looped"]:
                    bank_loads = None
                    notes.append("assigned in a loop")

        fraction = min(1.0, loads / (edges * elements)) if edges else None
        rows.append({
            "unit": unit,
            "register": register if not path or path == unit else f"{path[len(unit) + 1:]}/{register}",
            "flops": bank["flops"],
            "clock": ",".join(sorted(bank["clocks"])),
            "enable": "yes" if enable else "no",
            "elements": elements,
            "loads": loads,
            "edges": edges,
            "fraction": fraction,
            "bank_fraction": bank_loads / edges if edges and bank_loads is not None else None,
            "clock_pin_mw": bank["clock_pin"],
            "tree_mw": bank["tree"],
            "branch_mw": bank["branch"],
            "saving_mw": (bank["clock_pin"] + bank["branch"]) * (1.0 - fraction) if fraction is not None else None,
            "note": ", ".join(notes),
        })

    resolved = [row for row in rows if row["fraction"] is not None]
    if not resolved:
        raise BankError("no register resolved to a coverage count")

    def text(value):
        return "" if value is None else f"{value:.6f}" if isinstance(value, float) else str(value)

    columns = list(rows[0])
    with open(output, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(text(row[column]) for column in columns) + "\n")

    enabled = [row for row in rows if row["enable"] == "yes"]
    print(f"{len(rows)} registers, {sum(row['flops'] for row in rows)} flops; "
          f"{len(enabled)} with an enable, {sum(row['flops'] for row in enabled)} flops, "
          f"{sum(row['fraction'] is None for row in enabled)} of them without a fraction")
    for row in sorted(enabled, key=lambda row: -(row["saving_mw"] or 0))[:15]:
        print(f"  {row['unit']:22s} {row['register']:28s} {row['flops']:5d} {row['clock']:9s} "
              f"{text(row['fraction']) or '-':>9s} {text(row['saving_mw']) or '-':>9s} {row['note']}")

    # Flops of each unit, and what gating its registers with an enable saves
    units = collections.OrderedDict()
    for row in rows:
        unit = units.setdefault(row["unit"], {"flops": 0, "enabled_flops": 0, "clock_pin_mw": 0.0,
                                              "tree_mw": 0.0, "branch_mw": 0.0, "bank_saving_mw": 0.0})
        for column in ("flops", "clock_pin_mw", "tree_mw", "branch_mw"):
            unit[column] += row[column]
        if row["enable"] == "yes":
            unit["enabled_flops"] += row["flops"]
            unit["bank_saving_mw"] += row["saving_mw"] or 0.0
    unit_output = os.path.join(os.path.dirname(output), "unit_flops.tsv")
    with open(unit_output, "w") as stream:
        stream.write("unit\t" + "\t".join(next(iter(units.values()))) + "\n")
        print(f"  {'unit':22s} {'flops':>6s} {'enabled':>7s} {'clock_pin':>9s} {'tree':>9s} {'branch':>9s} {'saving':>9s}")
        for name, unit in sorted(units.items(), key=lambda item: -item[1]["clock_pin_mw"]):
            stream.write(name + "\t" + "\t".join(text(value) for value in unit.values()) + "\n")
            print(f"  {name:22s} {unit['flops']:6d} {unit['enabled_flops']:7d} "
                  + " ".join(f"{value:9.3f}" for value in list(unit.values())[2:]))
    print(f"register-banks: {len(resolved)} of {len(rows)} registers with a load fraction, "
          f"tables in {output} and {unit_output}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (BankError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("register-banks: FAIL")
        sys.exit(1)
