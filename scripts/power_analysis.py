#!/usr/bin/env python3
"""Power of the routed block by unit and cell class, and the estimated gain of each clock-gating candidate"""

import argparse
import collections
import json
import math
import os
import re
import sys
import textwrap

CLOCK_PORT = "core_clk"
RESET_PORTS = ("core_rst_n", "rx_rst0_n", "rx_rst1_n", "tx_rst0_n", "tx_rst1_n", "reg_rst_n")
SCAN_ENABLE_PORT = "scan_en"
TEST_PORTS = re.compile(r"scan_|test_mode")
GATE_CELL = "sg13g2_slgcp_1"
COPY_LIMIT = 5
SUMMARY_TOLERANCE = 0.005

CLASSES = [
    ("flops", "flip-flops"),
    ("gates", "clock gates and copies"),
    ("tree", "clock tree (root, trunk, H-tree, taps)"),
    ("cluster", "cluster and branch buffers under the taps"),
    ("balance", "balance buffers"),
    ("scan", "scan-enable repeaters"),
    ("reset", "reset repeaters"),
    ("hold", "hold and delay cells"),
    ("sram", "SRAM macros"),
    ("logic", "data logic"),
    ("other", "fill, antenna, tap, tie, decap"),
]
CLOCK_CLASSES = ("gates", "tree", "cluster", "balance")


class InputError(Exception):
    pass


def opened(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")


# Library

def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = 0
    group = []
    with opened(path) as handle:
        for line in handle:
            text = line.strip()
            opening = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opening:
                kind, name = opening.group(1), opening.group(2).strip().strip('"')
                group.append(kind)
                if kind == "cell" and len(group) == 2:
                    cell = cells[name] = {"area": 0.0, "pins": {}, "functions": {},
                                          "async": set(), "flop": False, "latch": False, "gate": False}
                elif kind == "pin" and cell is not None and len(group) == 3:
                    pin = name
                    cell["pins"][pin] = None
                elif kind == "ff" and cell is not None:
                    cell["flop"] = True
                elif kind == "latch" and cell is not None:
                    cell["latch"] = True
            elif cell is not None:
                attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", text)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    if len(group) == 2 and key == "area":
                        cell["area"] = number(value, path)
                    elif len(group) == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif len(group) == 3 and group[-1] == "pin" and key == "direction":
                        cell["pins"][pin] = value
                    elif len(group) == 3 and group[-1] == "pin" and key == "function":
                        cell["functions"][pin] = value
                    elif len(group) == 3 and group[-1] == "ff" and key in ("clear", "preset"):
                        cell["async"].update(re.findall(r"[A-Za-z_]\w*", value))
            depth += text.count("{") - text.count("}")
            while len(group) > depth:
                group.pop()
                if len(group) < 3:
                    pin = None
                if len(group) < 2:
                    cell = None
    if not cells:
        raise InputError(f"{path}: no cell found")
    for name, cell in cells.items():
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        outputs = [p for p, d in cell["pins"].items() if d == "output"]
        cell["buffer"] = cell["inverter"] = False
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
            cell["buffer"] = function == inputs[0]
            cell["inverter"] = function in (f"!{inputs[0]}", f"{inputs[0]}'")
    return cells


def read_lef(paths, cells):
    for path in paths:
        macro = pin = None
        with opened(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = cells[words[1]] = {"area": 0.0, "pins": {}, "functions": {},
                                               "async": set(), "flop": False, "latch": False, "gate": False,
                                               "buffer": False, "inverter": False, "macro": True}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["area"] = number(words[1], path) * number(words[3], path)
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
        if macro is None:
            raise InputError(f"{path}: no MACRO found")


# Netlists

class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()

    def output_nets(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "output"]

    def input_nets(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "input"]

    def pin_net(self, instance, name):
        for pin, direction, net in self.pins[instance]:
            if pin == name:
                return net
        return None


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def expand(expression, vectors, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise InputError(f"{where}: unparsed concatenation {expression[:60]}")
        parts = re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", expression[1:-1])
        return [net for part in parts for net in expand(part, vectors, where)]
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", expression):
        return [None]
    name = identifier(expression)
    if not expression.startswith("\\"):
        select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", name)
        if select:
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            return [f"{select.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        name = re.sub(r"\s+", "", name)
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path, library):
    with opened(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise InputError(f"{path}: no module header")
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0:
        raise InputError(f"{path}: no endmodule")
    body = body[:end]
    netlist = Netlist()
    vectors = {}
    instance_pattern = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
    declarations = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            declaration = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            if not declaration:
                raise InputError(f"{path}: unparsed declaration {statement[:80]}")
            names = [identifier(name) for name in re.findall(r"\\\S+|[^,\s]+", declaration.group(4))]
            for name in names:
                if declaration.group(2) is not None:
                    vectors[name] = (int(declaration.group(2)), int(declaration.group(3)))
                declarations.append((declaration.group(1), name))
            continue
        if words[0] == "assign":
            raise InputError(f"{path}: assign statements are not handled: {statement[:80]}")
        match = instance_pattern.fullmatch(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement {statement[:80]}")
        cell, name, connections = match.group(1), identifier(match.group(2)), match.group(3)
        if cell not in library:
            raise InputError(f"{path}: instance {name} of unknown cell {cell}")
        pins = []
        for pin in pin_pattern.finditer(connections):
            direction = library[cell]["pins"].get(pin.group(1))
            if direction is None:
                raise InputError(f"{path}: {name} ({cell}) has no pin {pin.group(1)}")
            for net in expand(pin.group(2), vectors, f"{path}: {name}"):
                if net is None:
                    continue
                pins.append((pin.group(1), direction, net))
                if direction == "output":
                    netlist.driver[net] = (name, pin.group(1))
                else:
                    netlist.loads[net].append((name, pin.group(1)))
        if re.sub(r"[\s,]", "", pin_pattern.sub("", connections)):
            raise InputError(f"{path}: unparsed connection in {name}")
        netlist.cells[name] = cell
        netlist.pins[name] = pins
    for kind, name in declarations:
        bits = expand(name, vectors, path) if name in vectors else [name]
        if kind == "input":
            netlist.inputs.update(bits)
            for bit in bits:
                netlist.driver.setdefault(bit, (None, bit))
        elif kind == "output":
            netlist.outputs.update(bits)
    if not netlist.cells:
        raise InputError(f"{path}: no instance found")
    return netlist


# Sign-off tables

def read_power(path):
    power = {}
    with opened(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: header {header} is not {expected}")
        for row, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{path}:{row}: unparsed line {line[:80]!r}")
            values = [number(field, f"{path}:{row}") for field in fields[2:]]
            power[fields[0]] = (fields[1], values[3] * 1e3)
    if not power:
        raise InputError(f"{path}: no instance")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
    trailer = False
    with opened(path) as handle:
        for row, line in enumerate(handle, start=1):
            text = line.strip()
            if trailer or not text:
                continue
            if text.startswith("foreach"):
                trailer = True
                continue
            match = pattern.match(text)
            if not match:
                raise InputError(f"{path}:{row}: unparsed line {text[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), path), number(match.group(3), path))
    if CLOCK_PORT not in activity:
        raise InputError(f"{path}: no activity for {CLOCK_PORT}")
    return activity


def read_summary(path):
    try:
        with opened(path) as handle:
            figures = json.load(handle)["figures"]
        return {key: float(figures[key]) for key in ("power_mw", "clock_power_mw", "sequential_power_mw",
                                                     "combinational_power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figures ({error})")


def read_top_modules(path):
    with opened(path) as handle:
        text = re.sub(r"//.*", "", handle.read())
    modules = {}
    for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", text, re.M):
        modules[match.group(2)] = match.group(1)
    if not modules:
        raise InputError(f"{path}: no instance of a module found")
    return modules


def read_registers(path):
    registers = []
    with opened(path) as handle:
        for row, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{row}: unparsed line {line[:80]!r}")
            registers.append(dict(zip(("source", "fate", "instance", "pin", "polarity", "detail"), fields)))
    if not registers:
        raise InputError(f"{path}: no register")
    return registers


def read_duty(path):
    duty = {}
    edges = None
    with opened(path) as handle:
        for row, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
                raise InputError(f"{path}:{row}: unparsed line {line.strip()[:80]!r}")
            ones, unknown, count = (int(field) for field in fields[1:])
            if count == 0:
                raise InputError(f"{path}:{row}: no clock edge counted")
            if unknown:
                raise InputError(f"{path}:{row}: {fields[0]} was unknown at {unknown} edges")
            duty[fields[0]] = ones / count
            edges = count
    if not duty:
        raise InputError(f"{path}: no gate")
    return duty, edges


def read_run(log_path, time_path):
    with opened(log_path) as handle:
        lines = handle.read().splitlines()
    verdict = "BENCH PASS" if "BENCH PASS" in lines else "BENCH FAIL" if "BENCH FAIL" in lines else "no verdict"
    summary = next((line for line in lines if line.startswith("SUMMARY")), "")
    seconds = None
    if time_path:
        with opened(time_path) as handle:
            match = re.search(r"seconds (\d+)", handle.read())
        if not match:
            raise InputError(f"{time_path}: no run time")
        seconds = int(match.group(1))
    return verdict, summary, seconds


# Connectivity

def trace_back(netlist, library, net, through_gates=False):
    """The port or cell output that a net comes from, through buffers and inverters (and clock gates)"""
    seen = set()
    while net not in seen:
        seen.add(net)
        instance, pin = netlist.driver.get(net, (None, None))
        if instance is None:
            return pin, None
        cell = library[netlist.cells[instance]]
        if cell["buffer"] or cell["inverter"]:
            net = netlist.input_nets(instance)[0]
        elif through_gates and cell["gate"]:
            net = netlist.pin_net(instance, "CLK")
        else:
            return None, instance
    return None, None


def leaf_loads(netlist, library, instance, passable):
    """Pins reached from an instance's outputs through the instances that passable() lets through"""
    leaves = []
    stack = list(netlist.output_nets(instance))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if passable(load):
                stack.extend(netlist.output_nets(load))
            else:
                leaves.append((load, pin))
    return leaves


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def assign_units(netlist, instances):
    units = {name: unit_of(name) for name in instances}
    pending = [name for name in instances if units[name] is None and name in netlist.cells]
    for direction in ("loads", "drivers"):
        changed = True
        while changed and pending:
            changed = False
            left = []
            for name in pending:
                votes = collections.Counter()
                if direction == "loads":
                    for net in netlist.output_nets(name):
                        for load, _ in netlist.loads.get(net, []):
                            if units.get(load):
                                votes[units[load]] += 1
                else:
                    for net in netlist.input_nets(name):
                        driver = netlist.driver.get(net, (None, None))[0]
                        if driver and units.get(driver):
                            votes[units[driver]] += 1
                if votes:
                    units[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True
                else:
                    left.append(name)
            pending = left
    for name in instances:
        if units[name] is None:
            units[name] = "(ports)" if name in netlist.cells else "(none)"
    return units


def classify(name, cell_name, library, reset_only, scan_only):
    cell = library.get(cell_name)
    if cell is None:
        return None
    if re.match(r"sg13g2_(fill|decap|antenna|tap|tie)", cell_name):
        return "other"
    if cell.get("macro"):
        return "sram"
    if cell["gate"]:
        return "gates"
    if cell["flop"]:
        return "flops"
    if re.match(r"clock_tap_\d+_(branch|cluster)", name) or name.startswith("clkbuf_"):
        return "cluster"
    if re.match(r"clock_(root|center|h\d+_|tap_)", name):
        return "tree"
    if name.startswith("clock_delay"):
        return "balance"
    if re.match(r"(hold|shift_delay)\d", name) or cell_name.startswith("sg13g2_dlygate"):
        return "hold"
    if name.startswith("reset_tree"):
        return "reset"
    if cell["buffer"] or cell["inverter"]:
        if name in scan_only:
            return "scan"
        if name in reset_only:
            return "reset"
    if cell["latch"]:
        return None
    return "logic"


def repeater_sets(netlist, library):
    """Buffers and inverters fed by scan_en alone, and those that reach reset pins alone"""
    scan_only = set()
    reset_only = set()
    repeaters = [name for name, cell in netlist.cells.items()
                 if library[cell]["buffer"] or library[cell]["inverter"]]
    for name in repeaters:
        port, _ = trace_back(netlist, library, netlist.input_nets(name)[0])
        if port == SCAN_ENABLE_PORT:
            scan_only.add(name)
    passable = lambda load: library[netlist.cells[load]]["buffer"] or library[netlist.cells[load]]["inverter"]
    for name in repeaters:
        leaves = leaf_loads(netlist, library, name, passable)
        if leaves and all(pin in library[netlist.cells[load]]["async"] for load, pin in leaves):
            reset_only.add(name)
    return scan_only, reset_only


# Section 1

def class_table(netlist, library, power, summary):
    for name in netlist.cells:
        if name not in power:
            raise InputError(f"power table has no row for {name}")
    scan_only, reset_only = repeater_sets(netlist, library)
    units = assign_units(netlist, list(power))
    classes = {}
    for name, (cell_name, _) in power.items():
        if name not in netlist.cells and not re.match(r"sg13g2_(fill|decap|antenna|tap)", cell_name):
            raise InputError(f"power table names {name} ({cell_name}), which the netlist lacks")
        found = classify(name, cell_name, library, reset_only, scan_only)
        if found is None:
            raise InputError(f"no class for {name} ({cell_name})")
        classes[name] = found
    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, 0]))
    for name, (cell_name, milliwatts) in power.items():
        entry = table[units[name]][classes[name]]
        entry[0] += milliwatts
        entry[1] += library[cell_name]["area"]
        entry[2] += 1
    total = sum(milliwatts for _, milliwatts in power.values())
    if abs(total - summary["power_mw"]) > SUMMARY_TOLERANCE * summary["power_mw"]:
        raise InputError(f"the table sums to {total:.3f} mW, sign-off's summary says {summary['power_mw']:.3f} mW")
    return table, classes


# Section 2

def fold(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def fan_in(netlist, library, net, levels):
    """Registers and ports within a number of logic levels before a net"""
    found = set()
    frontier = [net]
    for _ in range(levels):
        following = []
        for current in frontier:
            instance, pin = netlist.driver.get(current, (None, None))
            if instance is None:
                if pin:
                    found.add(pin)
                continue
            cell = library[netlist.cells[instance]]
            if cell["flop"] or cell.get("macro"):
                found.add(re.sub(r"\$_\w+$", "", instance))
                continue
            following.extend(netlist.input_nets(instance))
        frontier = following
    return found


def register_groups(candidate, library, registers, modules, released, duty):
    groups = {}
    for register in registers:
        if register["fate"] != "kept":
            continue
        instance = register["instance"]
        if instance not in candidate.cells:
            raise InputError(f"register record names {instance}, which the candidate netlist lacks")
        name = fold(register["source"])
        group = groups.setdefault(name, {"name": name, "unit": unit_of(register["source"]) or "(top)",
                                         "bits": [], "gated": [], "reasons": collections.Counter()})
        clock_net = candidate.pin_net(instance, "CLK")
        port, source = trace_back(candidate, library, clock_net, through_gates=True)
        gate = re.search(r"behind the clock gate (\S+)", register["detail"])
        bit = {"source": register["source"], "instance": instance, "released": released.get(register["source"]),
               "gate": None}
        group["bits"].append(bit)
        if gate and gate.group(1).startswith("clockgate$_"):
            driver = candidate.driver.get(clock_net, (None, None))[0]
            if driver != gate.group(1):
                raise InputError(f"{instance}: the record puts it behind {gate.group(1)}, the netlist behind {driver}")
            if gate.group(1) not in duty:
                raise InputError(f"no duty measured for {gate.group(1)}")
            bit["gate"] = gate.group(1)
            group["gated"].append(bit)
            continue
        module = modules.get(group["unit"], "")
        if gate:
            reason = "behind an RTL gate"
        elif port != CLOCK_PORT:
            reason = f"other clock ({port or source})"
        elif module == "async_fifo":
            reason = "FIFO"
        elif module.startswith("sram_"):
            reason = "SRAM read register"
        elif block_pin(candidate, library, instance):
            reason = "block pin"
        elif "$_DFFE_" not in instance:
            reason = "no enable found"
        else:
            reason = "small set"
        group["reasons"][reason] += 1
    return groups


def block_pin(netlist, library, instance):
    for net in netlist.output_nets(instance):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in netlist.outputs:
                return True
            for load, _ in netlist.loads.get(current, []):
                if library[netlist.cells[load]]["buffer"]:
                    stack.extend(netlist.output_nets(load))
    data = netlist.pin_net(instance, "D")
    inputs = fan_in(netlist, library, data, 2) if data else set()
    return any(name in netlist.inputs and name not in RESET_PORTS and not TEST_PORTS.match(name) for name in inputs)


# Section 3

def cluster_shares(netlist, library, power, classes):
    """Clock power of the cluster and balance buffers above each sink, shared out per sink"""
    passable = lambda load: classes.get(load) in ("cluster", "balance") or (
        library[netlist.cells[load]]["buffer"] and classes.get(load) != "tree")
    sinks = {}
    for name, found in classes.items():
        if found in ("cluster", "balance"):
            sinks[name] = max(1, len(leaf_loads(netlist, library, name, passable)))
    share = {}
    for name, found in classes.items():
        if found not in ("flops", "gates"):
            continue
        total = 0.0
        net = netlist.pin_net(name, "CLK")
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = netlist.driver.get(net, (None, None))[0]
            if driver is None:
                break
            plain_buffer = library[netlist.cells[driver]]["buffer"] and classes.get(driver) == "logic"
            if classes.get(driver) not in ("cluster", "balance") and not plain_buffer:
                break
            if driver in sinks:
                total += power[driver][1] / sinks[driver]
            net = netlist.input_nets(driver)[0]
        share[name] = total
    return share


def synthesis_area(netlist, library):
    return sum(library[cell]["area"] for cell in netlist.cells.values())


def estimate(groups, power, shares, duty, copy_milliwatts, per_bit_area, gate_area):
    """Saving and area per gated bit, added up per inferred gate and per group"""
    members = collections.defaultdict(list)
    for group in groups.values():
        for bit in group["gated"]:
            members[bit["gate"]].append(bit)
    gates = {}
    for gate, bits in members.items():
        copies = math.ceil(len(bits) / COPY_LIMIT)
        idle = 1.0 - duty[gate]

        # A copy is one more sink on the cluster net, so it keeps a flop's share of it
        cluster = [shares.get(bit["released"], 0.0) for bit in bits if bit["released"]]
        copy_cost = copy_milliwatts + (sum(cluster) / len(cluster) if cluster else 0.0)
        entry = gates[gate] = {"bits": len(bits), "copies": copies, "duty": duty[gate], "saving": 0.0,
                               "area": 0.0, "groups": set(), "copy_cost": copy_cost, "idle_clock": 0.0}
        for bit in bits:
            released = bit["released"]
            clock = (power[released][1] + shares.get(released, 0.0)) if released else 0.0
            entry["idle_clock"] += clock * idle
            bit["saving"] = clock * idle - copy_cost * copies / len(bits)
            bit["area"] = per_bit_area - gate_area / COPY_LIMIT
            bit["copies"] = copies / len(bits)
            entry["saving"] += bit["saving"]
            entry["area"] += bit["area"]
    for group in groups.values():
        for bit in group["gated"]:
            gates[bit["gate"]]["groups"].add(group["name"])
        group["saving"] = sum(bit["saving"] for bit in group["gated"])
        group["area"] = sum(bit["area"] for bit in group["gated"])
        group["copies"] = sum(bit["copies"] for bit in group["gated"])
        group["gates"] = {bit["gate"] for bit in group["gated"]}
        group["duty"] = (sum(duty[bit["gate"]] for bit in group["gated"]) / len(group["gated"])
                         if group["gated"] else None)
        group["missing"] = sum(1 for bit in group["gated"] if not bit["released"])
    return gates


def enable_text(candidate, library, group):
    counts = collections.Counter(candidate.pin_net(bit["gate"], "GATE") for bit in group["gated"])
    net, _ = counts.most_common(1)[0]
    driver = candidate.driver.get(net, (None, None))
    if driver[0] is None:
        text = f"port {driver[1]}"
        named = []
    elif library[candidate.cells[driver[0]]]["flop"]:
        text = "register " + re.sub(r"\$_\w+$", "", driver[0])
        named = []
    else:
        text = f"{driver[0]} {candidate.cells[driver[0]].replace('sg13g2_', '')}"
        named = sorted({fold(name) for name in fan_in(candidate, library, net, 3)} - {group["name"]})
    if named:
        text += " < " + ", ".join(named[:3]) + (f" +{len(named) - 3}" if len(named) > 3 else "")
    if len(counts) > 1:
        text += f" (+{len(counts) - 1} enables)"
    return text


# Report

SYNCHRONIZERS = ("reset_sync", "bit_sync")


def table_lines(header, rows, aligns, total=True):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if align == "l" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()

    if not total:
        return [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    return [rule, line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1]), rule]


def heading(text, mark):
    return ["", text, mark * len(text), ""]


def twin(name):
    return re.sub(r"^(u_[A-Za-z_]+?)\d+(?=\.|$)", r"\1[*]", name)


def unit_label(unit, modules):
    return "synchronizers" if modules.get(unit) in SYNCHRONIZERS else unit


def class_section(table, modules, summary, power):
    merged = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, 0]))
    synchronizers = sorted(unit for unit in table if modules.get(unit) in SYNCHRONIZERS)
    for unit, row in table.items():
        for found, entry in row.items():
            target = merged[unit_label(unit, modules)][found]
            for index in range(3):
                target[index] += entry[index]
    keys = [key for key, _ in CLASSES]
    order = sorted(merged, key=lambda unit: (unit == "(none)", -sum(e[0] for e in merged[unit].values())))
    totals = {key: [sum(merged[unit][key][index] for unit in merged if key in merged[unit]) for index in range(3)]
              for key in keys}
    lines = textwrap.wrap("Class keys: " + ", ".join(f"{key} = {text}" for key, text in CLASSES) + ".", 104)
    lines += textwrap.wrap(f"The synchronizers row holds {len(synchronizers)} units ({', '.join(synchronizers)}), "
                           "and (none) the fill and antenna cells that the netlist does not hold.", 104) + [""]
    for title, index, form in (("Power (mW)", 0, "{:.3f}"), ("Cell area (um2)", 1, "{:,.0f}")):
        rows = []
        for unit in order + ["total"]:
            values = totals if unit == "total" else merged[unit]
            row = [unit]
            for key in keys:
                row.append(form.format(values[key][index]) if key in values and values[key][2] else "-")
            row.append(form.format(sum(values[key][index] for key in keys if key in values)))
            rows.append(row)
        lines += [title, ""] + table_lines(["unit"] + keys + ["total"], rows, "l" + "r" * (len(keys) + 1)) + [""]
    total = sum(milliwatts for _, milliwatts in power.values())
    pairs = [
        ("power_mw", total, "all classes"),
        ("clock_power_mw", sum(totals[key][0] for key in CLOCK_CLASSES), " + ".join(CLOCK_CLASSES)),
        ("sequential_power_mw", totals["flops"][0], "flops"),
        ("combinational_power_mw", sum(totals[key][0] for key in ("logic", "hold", "reset", "scan", "other")),
         "logic + hold + reset + scan + other"),
        ("macro_power_mw", totals["sram"][0], "sram"),
    ]
    rows = [[key, f"{summary[key]:.3f}", f"{value:.3f}", f"{100 * (value - summary[key]) / summary[key]:+.2f}%", text]
            for key, value, text in pairs]
    lines += ["Sign-off's summary against the classes (mW)", ""] + table_lines(
        ["figure", "sign-off", "classes", "difference", "classes summed"], rows, "lrrrl", total=False)
    return lines, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the release")
    parser.add_argument("--power", required=True, help="sign-off's instance power table")
    parser.add_argument("--activity", required=True, help="sign-off's activity annotation")
    parser.add_argument("--summary", required=True, help="sign-off's report.json")
    parser.add_argument("--liberty", required=True, help="typical standard-cell Liberty")
    parser.add_argument("--sram-lef", nargs="+", required=True)
    parser.add_argument("--top-rtl", required=True, help="RTL of the top, for the modules of the units")
    parser.add_argument("--candidate", required=True, help="gated synthesis netlist")
    parser.add_argument("--registers", required=True, help="register record of the gated synthesis")
    parser.add_argument("--ungated", required=True, help="synthesis netlist of the same RTL without inferred gates")
    parser.add_argument("--duty", required=True, help="gate duty file of the workload run")
    parser.add_argument("--bench-log", required=True, help="log of the workload run")
    parser.add_argument("--run-time", help="file with 'seconds N' of the workload run")
    parser.add_argument("--list-bits", type=int, default=32, help="groups of this many bits or more are listed alone")
    parser.add_argument("--output", required=True, help="report; groups.tsv and gates.tsv go beside it")
    args = parser.parse_args()
    try:
        lines, groups_table, gates_table = report(args)
    except InputError as error:
        print(f"power_analysis: {error}", file=sys.stderr)
        sys.exit(1)
    folder = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(folder, exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for name, rows in (("groups.tsv", groups_table), ("gates.tsv", gates_table)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join("\t".join(str(value) for value in row) for row in rows) + "\n")
    print(f"power_analysis: {len(lines)} lines into {args.output}, groups.tsv and gates.tsv beside it")


def report(args):
    library = read_liberty(args.liberty)
    read_lef(args.sram_lef, library)
    summary = read_summary(args.summary)
    power = read_power(args.power)
    activity = read_activity(args.activity)
    netlist = read_netlist(args.netlist, library)
    modules = read_top_modules(args.top_rtl)
    candidate = read_netlist(args.candidate, library)
    ungated = read_netlist(args.ungated, library)
    registers = read_registers(args.registers)
    duty, edges = read_duty(args.duty)
    verdict, bench_summary, seconds = read_run(args.bench_log, args.run_time)

    # Units and classes
    table, classes = class_table(netlist, library, power, summary)
    lines = ["Valance-IRT power by unit and class, and the clock-gating candidates",
             "=" * 68, "",
             "Generated by scripts/power_analysis.py (make power); do not edit.", "",
             "Release figures are sign-off's, at the typical corner with the workload's activity. Every saving",
             "and area of the candidates is an estimate, by the model given after the tables.", "",
             f"Routed netlist: {args.netlist}",
             f"Power table:    {args.power} ({len(power):,} instances)",
             f"Candidate:      {args.candidate}",
             f"Ungated:        {args.ungated}"]
    lines += heading("1. Release power by unit and cell class", "-")
    section, totals = class_section(table, modules, summary, power)
    lines += section

    # Clock gates of the release and its clock
    core_hz = activity[CLOCK_PORT][0] / 2
    copies = [name for name, found in classes.items() if found == "gates"]
    copy_milliwatts = sum(power[name][1] for name in copies) / len(copies)
    buffers = lambda load: library[netlist.cells[load]]["buffer"] or library[netlist.cells[load]]["inverter"]
    copy_flops = [len(leaf_loads(netlist, library, name, buffers)) for name in copies]
    copy_ratio = sum(copy_flops) / len(copies)
    copy_duty = [activity[f"{name}.GCLK"][0] / activity[f"{name}.CLK"][0] for name in copies
                 if f"{name}.GCLK" in activity and activity.get(f"{name}.CLK", (0,))[0] > 0]

    # Register groups
    released = {re.sub(r"\$_\w+$", "", name): name for name, found in classes.items() if found == "flops"}
    groups = register_groups(candidate, library, registers, modules, released, duty)
    gated_bits = sum(len(group["gated"]) for group in groups.values())
    inferred = [name for name, cell in candidate.cells.items() if name.startswith("clockgate$_")]
    gate_area = library[GATE_CELL]["area"]
    candidate_area = synthesis_area(candidate, library)
    ungated_area = synthesis_area(ungated, library)
    per_bit_area = (ungated_area - candidate_area + len(inferred) * gate_area) / gated_bits
    shares = cluster_shares(netlist, library, power, classes)
    gates = estimate(groups, power, shares, duty, copy_milliwatts, per_bit_area, gate_area)
    unused = sorted(set(inferred) - set(gates))
    if unused:
        raise InputError(f"{len(unused)} inferred gates drive no recorded register, such as {unused[0]}")
    slow = [bit["released"] for group in groups.values() for bit in group["gated"] if bit["released"]
            and abs(activity.get(f"{bit['released']}.CLK", (0,))[0] / 2 - core_hz) > 0.01 * core_hz]

    # Ranking rows: large groups alone, the rest per unit, twin units folded
    folded = collections.defaultdict(list)
    for group in groups.values():
        if not group["gated"]:
            continue
        if len(group["gated"]) >= args.list_bits:
            folded[twin(group["name"])].append(group)
        else:
            folded[twin(unit_label(group["unit"], modules)) + ": smaller groups"].append(group)
    rows = []
    for name, members in folded.items():
        if name.endswith("smaller groups"):
            name = name.replace("smaller groups", f"{len(members)} smaller group" + ("s" if len(members) > 1 else ""))
            enable = "-"
        else:
            name += (f": {len(members)} groups" if len(members) > 1 else "") + (
                " (part)" if any(group["reasons"] for group in members) else "")
            enable = enable_text(candidate, library, members[0])
        rows.append({"name": name, "members": members, "enable": enable})
    for row in rows:
        members = row["members"]
        row["bits"] = sum(len(group["gated"]) for group in members)
        row["gates"] = sum(len(group["gates"]) for group in members)
        row["saving"] = sum(group["saving"] for group in members)
        row["area"] = sum(group["area"] for group in members)
        row["duty"] = sum(group["duty"] * len(group["gated"]) for group in members) / row["bits"]

    def worth(item):
        if item["area"] > 0:
            return item["saving"] / item["area"]
        return math.inf if item["saving"] > 0 else -math.inf

    rows.sort(key=lambda item: (-worth(item), item["name"]))
    ranked = sorted((group for group in groups.values() if group["gated"]), key=lambda item: (-worth(item), item["name"]))
    for rank, group in enumerate(ranked, start=1):
        group["rank"] = rank

    lines += heading("2. Register groups, estimated gain and ranking", "-")
    run_time = f" in {seconds} s" if seconds is not None else ""
    lines += [f"The bench's workload run on the candidate netlist with cell models gave {verdict}{run_time}, with",
              f"{edges:,} core_clk rising edges after core_rst_n was released.",
              f"  {bench_summary}",
              "",
              f"The candidate has {len(inferred)} inferred gates for {gated_bits:,} bits in "
              f"{sum(1 for g in groups.values() if g['gated'])} groups. A gate's duty is the share of",
              "those edges at which its GATE pin was 1, and a row's duty is weighted by bits. Groups of "
              f"{args.list_bits} gated",
              "bits or more stand alone and the rest are summed per unit. The twin units of one module are folded",
              "(u_port_rx0 and u_port_rx1 as u_port_rx[*]). Rows are ranked by saving per um2 removed, with",
              "cumulative figures down the ranking, and groups.tsv ranks every group alone. (part) marks a group",
              "whose other bits stay ungated. The enable is the GATE driver in the candidate (of the first twin),",
              "then the named registers within three cells before it.", ""]
    body = []
    saved = area = 0.0
    for rank, row in enumerate(rows, start=1):
        saved += row["saving"]
        area += row["area"]
        body.append([rank, row["name"], row["bits"], row["gates"], f"{row['duty']:.3f}", f"{1e3 * row['saving']:.1f}",
                     f"{row['area']:.0f}", f"{1e3 * worth(row):.3f}", f"{saved:.2f}", f"{area:,.0f}", row["enable"]])
    body.append(["", "all candidates", gated_bits, len(inferred), f"{sum(r['duty'] * r['bits'] for r in rows) / gated_bits:.3f}",
                 f"{1e3 * saved:.1f}", f"{area:.0f}", f"{1e3 * saved / area:.3f}", f"{saved:.2f}", f"{area:,.0f}", ""])
    lines += table_lines(["rank", "group (gated bits)", "bits", "gates", "duty", "uW saved", "um2", "uW/um2",
                          "cum. mW", "cum. um2", "enable"], body, "rlrrrrrrrrl")

    # Groups that stay ungated, with the twin units of one module folded
    lines += ["", "Groups that stay ungated, with twin units folded (bits not gated, release-1.1 power of those flops)", ""]
    listed = collections.defaultdict(lambda: [0, 0, 0.0, collections.Counter(), False])
    rest = collections.defaultdict(lambda: [0, 0, 0.0, collections.Counter(), False])
    for group in groups.values():
        count = sum(group["reasons"].values())
        if not count:
            continue
        milliwatts = sum(power[bit["released"]][1] for bit in group["bits"] if not bit["gate"] and bit["released"])
        if set(group["reasons"]) == {"behind an RTL gate"}:
            entry = listed[twin(unit_label(group["unit"], modules)) + " behind RTL gates"]
        elif count >= args.list_bits:
            entry = listed[twin(group["name"])]
        else:
            entry = rest[twin(unit_label(group["unit"], modules))]
        entry[0] += 1
        entry[1] += count
        entry[2] += milliwatts
        entry[3].update(group["reasons"])
        entry[4] = entry[4] or bool(group["gated"])
    body = []
    for kind, suffix in ((listed, ""), (rest, " smaller")):
        for name in sorted(kind, key=lambda key: (not key.endswith("RTL gates"), -kind[key][1], key)):
            count, bits, milliwatts, reasons, part = kind[name]
            label = name + (f": {count}{suffix} group" + ("s" if count > 1 else "") if count > 1 or suffix else "") + (
                " (part)" if part and not suffix else "")
            text = ", ".join(f"{reason} {share}" if len(reasons) > 1 else reason
                             for reason, share in reasons.most_common())
            body.append([label, bits, f"{milliwatts:.3f}", text])
    body.append(["all ungated", sum(row[1] for row in body), f"{sum(float(row[2]) for row in body):.3f}", ""])
    lines += table_lines(["group", "bits", "mW", "why not gated"], body, "lrrl")

    # Model and headline
    alternative_copies = gated_bits / copy_ratio
    alternative_saving = sum(gate["idle_clock"] - gate["copy_cost"] * gate["bits"] / copy_ratio
                             for gate in gates.values())
    literal_area = (ungated_area - candidate_area) / gated_bits - gate_area / COPY_LIMIT
    copy_total = sum(gate["copies"] for gate in gates.values())
    over_half = sorted((group for group in groups.values() if group["gated"] and group["duty"] > 0.5),
                       key=lambda item: -item["duty"])
    flop_shares = [shares[name] for name, found in classes.items() if found == "flops"]
    mean_share = sum(flop_shares) / len(flop_shares)
    alternative_area = gated_bits * per_bit_area - gate_area * alternative_copies
    lines += heading("Model of the estimate", "-")
    lines += [
        "These are estimates. Saving of a gated bit = (P_flop + P_cluster) x (1 - duty) - (P_copy + P_cluster) x c,",
        "where c = copies / bits of its gate. P_flop is the flop's release-1.1 power from the power table.",
        "P_cluster is its share of the cluster and balance buffers above it, each buffer's power divided by",
        f"the sinks it drives (mean {1e3 * mean_share:.2f} uW a flop). A copy is one more sink on that net and keeps a share.",
        f"P_copy = {1e3 * copy_milliwatts:.3f} uW is the mean power of the release's {len(copies)} table gate copies, "
        "which see every edge",
        f"like a flop. A gate of n bits needs ceil(n / {COPY_LIMIT}) copies ({copy_total} for the {len(gates)} gates).",
        f"Area removed per gated bit = {per_bit_area:.2f} um2 - {gate_area:.2f} um2 / {COPY_LIMIT} = "
        f"{per_bit_area - gate_area / COPY_LIMIT:.2f} um2, the same for every bit. The {per_bit_area:.2f} um2 is",
        f"the logic that gating takes out: ungated {ungated_area:,.0f} um2 less (candidate {candidate_area:,.0f} um2 "
        f"less its {len(inferred)} gates),",
        f"over {gated_bits:,} gated bits. The candidate's total alone is "
        f"{(ungated_area - candidate_area) / gated_bits:.2f} um2 a bit below the ungated one, but",
        "that already holds the synthesized gates, which the layout turns into copies as it did the table's,",
        f"so taking a fifth of a gate off it again ({literal_area:.2f} um2 a bit) would count them twice. With the",
        f"{copy_total} copies of the power estimate in place of a fifth per bit, {gated_bits * per_bit_area - copy_total * gate_area:,.0f} um2 "
        "would be removed.",
        "Because gating removes area as well as power and the area is even per bit, the ranking by saving",
        "per um2 removed is a ranking by saving per gated bit.",
        "The flop's whole power is scaled, its data pins' share included. The enables' own logic, the GCLK",
        "wires and timing are left out, cluster buffers are taken to shrink in proportion to their sinks,",
        "and the duty comes from one workload run.",
    ]
    lines += heading("Headline", "-")
    lines += [
        f"Release 1.1 draws {summary['power_mw']:.1f} mW: flops {totals['flops'][0]:.1f}, cluster buffers "
        f"{totals['cluster'][0]:.1f}, balance buffers {totals['balance'][0]:.1f}, table gate copies "
        f"{totals['gates'][0]:.1f},",
        f"clock tree {totals['tree'][0]:.1f}, data logic {totals['logic'][0]:.2f}, SRAMs {totals['sram'][0]:.2f}, "
        f"hold cells {totals['hold'][0]:.2f}, reset and scan-enable repeaters "
        f"{totals['reset'][0] + totals['scan'][0]:.3f}.",
        f"With every candidate gated the estimate is {saved:.1f} mW saved "
        f"({100 * saved / summary['power_mw']:.0f}% of the release) and {area:,.0f} um2 removed.",
        f"The release's table gates have {copy_ratio:.1f} flops a copy ({copy_flops.count(1)} of {len(copies)} "
        f"copies drive one flop) and open at {100 * sum(copy_duty) / max(1, len(copy_duty)):.4f}%",
        f"of the edges. If the new gates were copied the same way, the saving would be {alternative_saving:.1f} mW "
        f"and the area",
        f"would {'shrink' if alternative_area >= 0 else 'grow'} by {abs(alternative_area):,.0f} um2.",
        f"{sum(1 for group in groups.values() if group['gated'] and group['duty'] < 0.001)} of the gated groups were "
        "loaded at under 0.1% of the edges, many never, so the ranking",
        "holds for this workload only.",
        "Groups whose enable is high at more than half the edges (duty, estimated saving in uW):",
    ]
    lines += [f"  {group['name']}: {group['duty']:.3f}, {1e3 * group['saving']:.1f}" for group in over_half] or ["  none"]
    if slow:
        lines.append(f"{len(slow)} gated flops do not see core_clk at every edge in sign-off's activity, "
                     f"such as {slow[0]}.")
    missing = sum(group["missing"] for group in groups.values())
    if missing:
        lines.append(f"{missing} gated bits have no flop in the release and are counted without power.")

    # Tables for the whole list
    groups_table = [["group", "unit", "bits", "gated_bits", "gates", "copies", "duty", "saving_uw", "area_um2",
                     "rank", "not_gated", "enable"]]
    for group in sorted(groups.values(), key=lambda item: (item.get("rank", 1e9), item["name"])):
        gated = bool(group["gated"])
        groups_table.append([
            group["name"], group["unit"], len(group["bits"]), len(group["gated"]), len(group["gates"]),
            f"{group['copies']:.2f}", f"{group['duty']:.4f}" if gated else "-",
            f"{1e3 * group['saving']:.2f}" if gated else "-", f"{group['area']:.1f}" if gated else "-",
            group.get("rank", "-"),
            "; ".join(f"{name} {bits}" for name, bits in group["reasons"].most_common()) or "-",
            enable_text(candidate, library, group) if gated else "-"])
    gates_table = [["gate", "groups", "bits", "copies", "duty", "saving_uw", "area_um2", "enable_net"]]
    for gate in sorted(gates, key=lambda name: int(name.rsplit("_", 1)[1])):
        entry = gates[gate]
        gates_table.append([gate, ",".join(sorted(entry["groups"])), entry["bits"], entry["copies"],
                            f"{entry['duty']:.4f}", f"{1e3 * entry['saving']:.2f}", f"{entry['area']:.1f}",
                            candidate.pin_net(gate, "GATE")])
    return lines, groups_table, gates_table


if __name__ == "__main__":
    main()
