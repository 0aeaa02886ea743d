#!/usr/bin/env python3
"""Scan shift result against the chains that the layout stitched and the chains of the netlist."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_growth import GrowthError, read_lef as read_cells  # noqa: E402
from spare_rule import CONSTANT, TIE_OUTPUTS, Spares, group_of  # noqa: E402

CHAINS = 16
CLOCKS = ["core_clk"] * 11 + ["rx_clk0", "rx_clk1", "tx_clk0", "tx_clk1", "reg_clk"]

# The layout keeps these flops plain and out of the chains (flow/scan_swap.tcl).
PLAIN_FLOPS = ("*sync_q*", "*meta_q*", "*release_q*")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_\d+$")


class ScanError(Exception):
    pass


def read_lef(paths):
    """Pin directions of every master"""
    try:
        cells = read_cells(paths)
    except (GrowthError, OSError) as error:
        raise ScanError(f"LEF: {error}")
    return {name: cell["pins"] for name, cell in cells.items()}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat routed netlist: cells, their pins' nets, ports and drivers"""

    STATEMENT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    CONNECTION = re.compile(r"\s*\.(\w+)\(\s*(\\\S+|[^\s(){}]+|\{[^{}]*\})?\s*\)\s*(,|$)")

    def __init__(self, path, masters):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ScanError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.net_pins = {}
        self.driver = {}
        body = text.split(";", 1)[1] if text.lstrip().startswith("module") else None
        if body is None:
            raise ScanError(f"{path}: no module")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.add_ports(words[0], words[1])
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                raise ScanError(f"{path}: assign statements are not read ({statement[:60]})")
            self.add_cell(path, statement, masters)
        if not self.cells:
            raise ScanError(f"{path}: no cell instance")

    def add_ports(self, direction, declaration):
        match = re.match(r"^(?:\[(\d+):(\d+)\])?\s*(.+)$", declaration, re.S)
        for name in match[3].split(","):
            name = unescape(name.strip())
            if match[1] is None:
                bits = [name]
            else:
                low, high = sorted((int(match[1]), int(match[2])))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            for bit in bits:
                self.ports[bit] = direction
                self.net_pins.setdefault(bit, []).append(("PIN", bit))
                if direction == "input":
                    self.driver[bit] = ("PIN", bit)

    def add_cell(self, path, statement, masters):
        match = self.STATEMENT.match(statement)
        if not match or match[1] not in masters:
            raise ScanError(f"{path}: statement not read: {statement[:80]}")
        master, name, body = match[1], unescape(match[2]), match[3]
        connected = {}
        position = 0
        while position < len(body):
            link = self.CONNECTION.match(body, position)
            if not link or link.end() == position:
                raise ScanError(f"{path}: connection of {name} not read: {body[position:position + 60]}")
            position = link.end()
            if link[2] is None:
                continue
            if link[2].startswith("{"):
                # Bus pins: the first net of a concatenation is the highest bit
                nets = [part.strip() for part in link[2][1:-1].split(",")]
                bits = [(f"{link[1]}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
            else:
                bits = [(link[1], link[2])]
            for pin, net in bits:
                net = unescape(net)
                connected[pin] = net
                self.net_pins.setdefault(net, []).append((name, pin))
                if masters[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.cells[name] = master
        self.pins[name] = connected

    def root(self, net):
        """Driver at the head of the repeaters above a net: a port, a cell pin or a constant"""
        for _ in range(256):
            if net is None:
                return None
            if CONSTANT.match(net):
                return ("CONSTANT", net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not REPEATER.match(self.cells[driver[0]]):
                return driver
            net = self.pins[driver[0]].get("A")
        return None


def trace_chain(netlist, masters, chain):
    """Flops from scan_in to scan_out, followed back from the scan_out port, and where the trace ended"""
    flops = []
    seen = set()
    net = f"scan_out[{chain}]"
    while True:
        if CONSTANT.match(net):
            return flops[::-1], f"the constant {net}"
        driver = netlist.driver.get(net)
        if driver is None:
            return flops[::-1], f"{net}, which has no driver"
        cell, pin = driver
        if cell == "PIN":
            return flops[::-1], pin
        master = netlist.cells[cell]
        if "SCD" in masters[master] and pin in ("Q", "Q_N"):
            if cell in seen:
                return flops[::-1], f"a loop at {cell}"
            seen.add(cell)
            flops.append(cell)
            net = netlist.pins[cell].get("SCD")
        elif REPEATER.match(master):
            net = netlist.pins[cell].get("A")
        else:
            return flops[::-1], f"{cell} ({master})"
        if net is None:
            return flops[::-1], f"an open input of {cell}"


def held_controls(netlist, flop):
    """Why a flop in a chain cannot shift, or an empty string"""
    held = {}
    for pin in ("CLK", "RESET_B", "SCE"):
        net = netlist.pins[flop].get(pin)
        root = netlist.root(net)
        if root is None:
            held.setdefault(f"open or undriven ({net})", []).append(pin)
        elif root[0] == "CONSTANT":
            held.setdefault(f"on the constant {root[1]}", []).append(pin)
        elif root[0] != "PIN" and netlist.cells[root[0]] in TIE_OUTPUTS:
            tie_net = netlist.pins[root[0]][root[1]]
            place = group_of(flop, netlist.cells[flop])
            owner = group_of(root[0], netlist.cells[root[0]])
            where = "its group's tie net" if place and owner and place[0] == owner[0] else "the tie net"
            held.setdefault(f"still on {where} {tie_net}", []).append(pin)
        elif pin == "SCE" and root != ("PIN", "scan_en"):
            held.setdefault(f"not driven from scan_en ({net})", []).append(pin)
    return "; ".join(f"{', '.join(pins)} {reason}" for reason, pins in held.items())


def structure(netlist, masters):
    """Chains of the netlist, and the flops outside them"""
    spares = Spares(netlist.cells, netlist.pins, netlist.net_pins)
    chains = {}
    problems = []
    chained = {}
    for chain in range(CHAINS):
        flops, end = trace_chain(netlist, masters, chain)
        chains[chain] = (flops, end)
        for flop in flops:
            chained[flop] = chain
            reason = held_controls(netlist, flop)
            if reason:
                kind = "spare flop" if group_of(flop, netlist.cells[flop]) else "flop"
                problems.append(f"chain {chain}: {kind} {flop} cannot shift, {reason}")

    free_spare_flops = 0
    loose = []
    kept_plain = 0
    odd_plain = []
    for cell, master in sorted(netlist.cells.items()):
        pins = masters[master]
        if cell in chained or "CLK" not in pins or "D" not in pins:
            continue
        if "SCD" in pins:
            if spares.is_free(cell):
                free_spare_flops += 1
            else:
                loose.append(cell)
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in PLAIN_FLOPS):
            kept_plain += 1
        else:
            odd_plain.append(cell)
    if loose:
        problems.append(f"{len(loose)} scan flops outside every chain, such as {', '.join(loose[:4])}")
    if odd_plain:
        problems.append(f"{len(odd_plain)} plain flops that are no synchronizer or release stage, "
                        f"such as {', '.join(odd_plain[:4])}")
    return chains, problems, free_spare_flops, kept_plain, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist that the shift ran on")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("simulation_log")
    parser.add_argument("layout_logs", nargs="+")
    args = parser.parse_args()
    failures = []

    # Lengths seen in the shift
    try:
        with open(args.simulation_log) as handle:
            simulation = handle.read()
    except OSError as error:
        sys.exit(f"SCAN FAIL: {error}")
    shifted = {int(chain): int(length) for chain, length in re.findall(r"^CHAIN (\d+) LENGTH (\d+)$", simulation, re.M)}
    for line in re.findall(r"^CHAIN \d+ (?:BROKEN|CORRUPT).*$", simulation, re.M):
        failures.append(line)
    if not re.search(r"^SCAN SHIFT PASS$", simulation, re.M):
        failures.append("the shift did not finish with a pass")

    # Lengths that the stitching reported, where a later stitch replaces an earlier one
    stitched = {}
    joined = {}
    for layout_log in args.layout_logs:
        try:
            with open(layout_log) as handle:
                layout = handle.read()
        except OSError as error:
            sys.exit(f"SCAN FAIL: {error}")
        for chain, clock, length in re.findall(r"Scan chain (\d+) on (\S+): (\d+) flops", layout):
            stitched[int(chain)] = (clock, int(length))
        for flop, previous, following in re.findall(
                r"^ECO: spare flop (\S+) joins the chain behind (\S+), ahead of (\S+)$", layout, re.M):
            joined[flop] = (previous, following)

    # Chains of the netlist
    try:
        masters = read_lef(args.lef)
        netlist = Netlist(args.netlist, masters)
        chains, problems, free_spare_flops, kept_plain, spares = structure(netlist, masters)
    except ScanError as error:
        sys.exit(f"SCAN FAIL: {error}")

    # A spare flop that an ECO put into a chain makes that chain one flop longer than stitched, and
    # must stand where the ECO's log says. A used spare flop that no log names is a failure.
    added = {}
    for chain in range(CHAINS):
        flops = chains[chain][0]
        for index, flop in enumerate(flops):
            if not group_of(flop, netlist.cells[flop]) or spares.is_free(flop):
                continue
            if flop not in joined:
                failures.append(f"chain {chain}: spare flop {flop} is in the chain, and no ECO log names it")
                continue
            neighbours = (flops[index - 1] if index > 0 else None, flops[index + 1] if index + 1 < len(flops) else None)
            if neighbours != joined[flop]:
                failures.append(f"chain {chain}: spare flop {flop} stands between {neighbours[0]} and "
                                f"{neighbours[1]}, the ECO log says {joined[flop][0]} and {joined[flop][1]}")
            added[chain] = added.get(chain, 0) + 1
            joined[flop] = None
    for flop, place in joined.items():
        if place is not None:
            failures.append(f"spare flop {flop} of the ECO log is in no chain")

    print(f"{'chain':>5} {'clock':<9} {'stitched':>8} {'ECO':>4} {'shifted':>8} {'netlist':>8}")
    for chain in range(CHAINS):
        clock, base = stitched.get(chain, ("-", None))
        expected = None if base is None else base + added.get(chain, 0)
        length = shifted.get(chain)
        flops, end = chains[chain]
        traced = len(flops) if end == f"scan_in[{chain}]" else None
        print(f"{chain:>5} {clock:<9} {base if base else '-':>8} {added.get(chain, 0):>4} "
              f"{length if length else '-':>8} {traced if traced else '-':>8}")
        if expected is None:
            failures.append(f"chain {chain}: no length in the layout log")
        elif clock != CLOCKS[chain]:
            failures.append(f"chain {chain}: stitched on {clock}, expected {CLOCKS[chain]}")
        # A break that the shift saw is one problem, whatever the netlist shows.
        if not length:
            broken = "" if traced else f", and the netlist's chain ends at {end} after {len(flops)} flops"
            failures.append(f"chain {chain}: did not shift{broken}")
        elif traced is None:
            failures.append(f"chain {chain}: the netlist's chain ends at {end} after {len(flops)} flops")
        elif expected is not None and length != expected:
            failures.append(f"chain {chain}: {length} flops shifted, {expected} stitched and joined")
        elif length != traced:
            failures.append(f"chain {chain}: {length} flops shifted, {traced} in the netlist")
    failures += problems

    print(f"free spare flops left out of the chains: {free_spare_flops}")
    print(f"synchronizer and release flops kept plain: {kept_plain}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SCAN FAIL: {len(failures)} problems")
        sys.exit(1)
    print(f"SCAN PASS: {CHAINS} chains, {sum(shifted.values())} flops, {sum(added.values())} spare flops joined by an ECO, "
          f"{free_spare_flops} free spare flops left out")


if __name__ == "__main__":
    main()
