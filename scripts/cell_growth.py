#!/usr/bin/env python3
"""Cells that the layout adds to the synthesized netlist, by the flow step that added them"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_rule import Spares  # noqa: E402


class GrowthError(Exception):
    pass


# Library

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise GrowthError("no cell found in the LEF files")
    return masters


def counted(master):
    """Cells that the sign-off placement count takes: no fill, decap, tap, antenna or macro"""
    return master["class"] == "CORE"


# Synthesized netlist

def read_netlist(path, masters):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            master, name = match.groups()
            if master not in masters:
                raise GrowthError(f"{path}: instance {name} of unknown cell {master}")
            cells[name.lstrip("\\")] = master
    if not cells:
        raise GrowthError(f"{path}: no cell instance found")
    return cells


# Layout

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    specials = {}
    section = None
    statement = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            # A net's pins end at its first option, and its wiring is not kept.
            if words[0] == "-":
                statement = words
                listing = "+" not in words
            elif statement is not None and (section not in ("NETS", "SPECIALNETS") or listing):
                statement.extend(words)
                listing = "+" not in words
            if words[-1] != ";" or statement is None:
                continue

            # Whole statement
            if section == "COMPONENTS":
                components[unescape(statement[1])] = statement[2]
            elif section == "PINS":
                direction = "INPUT"
                if "DIRECTION" in statement:
                    direction = statement[statement.index("DIRECTION") + 1]
                ports[unescape(statement[1])] = direction
            elif section == "SPECIALNETS":
                # Supply pins are named by wildcards; a signal pin on a supply is listed by itself.
                specials[unescape(statement[1])] = [(inst, pin) for inst, pin in net_record(statement)["pins"]
                                                    if inst not in ("*", "PIN")]
            else:
                nets[unescape(statement[1])] = net_record(statement)
            statement = None
    if not components or not nets:
        raise GrowthError(f"{path}: no COMPONENTS or NETS section")
    return components, ports, nets, specials


def net_record(statement):
    end = statement.index("+") if "+" in statement else len(statement)
    words = statement[2:end]
    pins = []
    for index, word in enumerate(words):
        if word == "(":
            pins.append((unescape(words[index + 1]), words[index + 2]))
    use = ""
    if "USE" in statement:
        use = statement[statement.index("USE") + 1]
    return {"pins": pins, "use": use}


class Netlist:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.masters = masters
        self.ports = ports
        self.nets = nets
        self.pin_net = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net_name, net in nets.items():
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    if ports.get(pin, "INPUT") == "INPUT":
                        self.driver[net_name] = ("PIN", pin)
                    else:
                        self.loads[net_name].append(("PIN", pin))
                    continue
                if inst not in components:
                    raise GrowthError(f"net {net_name} names the missing instance {inst}")
                self.pin_net[inst][pin] = net_name
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net_name] = (inst, pin)
                else:
                    self.loads[net_name].append((inst, pin))

    def direction(self, inst, pin):
        master = self.masters[self.components[inst]]
        if pin not in master["pins"]:
            raise GrowthError(f"cell {self.components[inst]} of {inst} has no pin {pin}")
        return master["pins"][pin]

    def is_repeater(self, inst):
        return re.match(r"sg13g2_(buf|inv|dlygate)", self.components[inst]) is not None

    def output_net(self, inst):
        for pin, net in self.pin_net[inst].items():
            if self.direction(inst, pin) == "OUTPUT":
                return net
        return None

    def input_net(self, inst):
        for pin, net in self.pin_net[inst].items():
            if self.direction(inst, pin) == "INPUT":
                return net
        return None

    def root(self, inst):
        """Net and driver at the head of the buffer and inverter chain that holds a repeater"""
        net = self.input_net(inst)
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.is_repeater(driver[0]):
                return net, driver
            net = self.input_net(driver[0])
        raise GrowthError(f"repeater chain above {inst} does not end")

    def leaves(self, inst):
        """Pins behind a repeater, through further repeaters"""
        found = []
        pending = [self.output_net(inst)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads[net]:
                if load != "PIN" and self.is_repeater(load):
                    pending.append(self.output_net(load))
                else:
                    found.append((load, pin))
        return found


# Classes in the order of the table. Each has a heading, a row label and what the row holds.
ROWS = [
    ("Clock tree", "core_clk root, trunk and H-tree", "clock_root, clock_center, clock_h*, clock_tap_*"),
    ("Clock tree", "core_clk branches and clusters", "clock_tap_*_branch*, clock_tap_*_cluster_*"),
    ("Clock tree", "core_clk balance buffers", "clock_delay_*"),
    ("Clock tree", "clock gate copies", "*_copy_* (clock gate)"),
    ("Clock tree", "clock gates merged into copies", "removed clock gates"),
    ("Clock tree", "trees of the five port clocks", "clkbuf_*_rx_clk*, *_tx_clk*, *_reg_clk"),
    ("Reset", "core reset trees", "reset_tree_*"),
    ("Reset", "other reset nets", "repeaters on reset pins and reset_sync outputs"),
    ("Test control", "scan_en, repair_design", "repeaters on scan_en: load_slew*, fanout*, wire*"),
    ("Test control", "scan_en, repair_timing", "repeaters on scan_en: rebuffer*"),
    ("Test control", "scan_en, tree of the copies", "scan_enable_tree*"),
    ("Test control", "test_mode", "repeaters on test_mode"),
    ("Hold repair", "func, SRAM inputs", "hold*, eco_hold* ending at an SRAM pin"),
    ("Hold repair", "func, output ports", "hold*, eco_hold* ending at an output port"),
    ("Hold repair", "func, registers", "hold*, eco_hold* ending at other pins"),
    ("Hold repair", "shift, scan data", "hold*, eco_hold* ending only at scan data pins"),
    ("Hold repair", "shift, reset pins", "shift_delay*"),
    ("Hold repair", "shift, scan_en", "scan_enable_delay*"),
    ("Fanout and slew repair", "repair_design", "load_slew*, fanout*, wire* on other nets"),
    ("Setup repair", "rebuffering", "rebuffer*, split* on other nets"),
    ("Setup repair", "rebuilt logic", "remap*, clone*"),
    ("Setup repair", "synthesized logic that it replaced", "removed logic cells"),
    ("Port buffers", "buffer_ports", "input*, output*"),
    ("Tie cells", "one per tied pin", "tielo, tiehi"),
    ("Tie cells", "synthesized tie cells", "removed tie cells"),
    ("Synthesis buffers", "removed before placement", "removed buffers"),
    ("Kept cells", "swapped to scan flops (area only)", "same name, sdfrbp in place of dfrbp"),
    ("Kept cells", "resized (area only)", "same name, another size"),
    ("Spare cells", "free groups, tie cells included", "spare_*, free by their connections"),
    ("Spare cells", "used by a fix", "spare_*, an output loaded by a fix"),
]

RESET_PORTS = {"core_rst_n", "rx_rst0_n", "rx_rst1_n", "tx_rst0_n", "tx_rst1_n", "reg_rst_n"}
CLOCK_PORTS = {"core_clk", "rx_clk0", "rx_clk1", "tx_clk0", "tx_clk1", "reg_clk"}
SCAN_DATA_PINS = {"SCD"}


def port_of(driver):
    return driver[1] if driver is not None and driver[0] == "PIN" else None


def net_class(netlist, inst):
    """Class of a repeater by the net that it serves, or None for an ordinary net"""
    net, driver = netlist.root(inst)
    port = port_of(driver)
    if port == "scan_en":
        return "scan_en"
    if port == "test_mode":
        return "test_mode"
    if port in CLOCK_PORTS or netlist.nets.get(net, {}).get("use") == "CLOCK":
        return "clock"
    if port in RESET_PORTS:
        return "reset"
    leaves = netlist.leaves(inst)
    if leaves and all(pin == "RESET_B" for load, pin in leaves):
        return "reset"
    return None


def hold_row(netlist, inst):
    leaves = netlist.leaves(inst)
    if leaves and all(pin in SCAN_DATA_PINS or (load == "PIN" and pin.startswith("scan_out")) for load, pin in leaves):
        return "shift, scan data"
    if any(load != "PIN" and netlist.masters[netlist.components[load]]["class"] == "BLOCK" for load, _ in leaves):
        return "func, SRAM inputs"
    if any(load == "PIN" for load, _ in leaves):
        return "func, output ports"
    return "func, registers"


def classify_added(netlist, name, master):
    base = name.rsplit(".", 1)[-1]
    if master.startswith("sg13g2_tie"):
        return "one per tied pin"
    if re.fullmatch(r"clock_(root|center|h\d+_\d+|tap_\d+)", name):
        return "core_clk root, trunk and H-tree"
    if re.fullmatch(r"clock_tap_\d+_(branch(_\d+)+|cluster_\d+)", name):
        return "core_clk branches and clusters"
    if re.fullmatch(r"clkbuf_\w*_((rx|tx)_clk\d|reg_clk)", name):
        return "trees of the five port clocks"
    if re.fullmatch(r"clock_delay_\d+", name):
        return "core_clk balance buffers"
    if re.fullmatch(r".+_copy_\d+", base) and "lgcp" in master:
        return "clock gate copies"
    if re.fullmatch(r"reset_tree_\d+(_\d+)*", name):
        return "core reset trees"
    if re.fullmatch(r"shift_delay\d*", name):
        return "shift, reset pins"
    if re.fullmatch(r"scan_enable_tree(_\d+)*", name):
        return "scan_en, tree of the copies"
    if re.fullmatch(r"scan_enable_delay\d*", name):
        return "shift, scan_en"
    if re.fullmatch(r"(eco_)?hold\d*", name):
        return hold_row(netlist, name)
    if re.fullmatch(r"(remap|clone)\d+", name):
        return "rebuilt logic"

    step = None
    if re.fullmatch(r"(load_slew|fanout|wire)\d+", name):
        step = "repair_design"
    elif re.fullmatch(r"(rebuffer|split)\d+", name):
        step = "repair_timing"
    elif re.fullmatch(r"(input|output)\d+", name):
        return "buffer_ports"
    if step is None:
        return None
    kind = net_class(netlist, name)
    if kind == "scan_en":
        return f"scan_en, {step}"
    if kind == "test_mode":
        return "test_mode"
    if kind == "reset":
        return "other reset nets"
    if kind == "clock":
        raise GrowthError(f"{name} ({master}) is a repair buffer on a clock net, which the repairs must not touch")
    return "repair_design" if step == "repair_design" else "rebuffering"


def classify_removed(master):
    if "lgcp" in master:
        return "clock gates merged into copies"
    if master.startswith("sg13g2_tie"):
        return "synthesized tie cells"
    if re.match(r"sg13g2_buf_", master):
        return "removed before placement"
    return "synthesized logic that it replaced"


# Counts that the layout logs give, which the classes must match exactly
def log_figure(path, pattern, combine=sum, optional=False):
    """A count from the log, or None for an optional step that the log does not name"""
    try:
        with open(path) as log:
            found = [int(value) for value in re.findall(pattern, log.read())]
    except OSError as error:
        raise GrowthError(f"cannot read the layout log {path}: {error.strerror}")
    if not found:
        if optional:
            return None
        raise GrowthError(f"{path}: no line matches {pattern}")
    return combine(found)


def log_checks(logs, cells):
    last = lambda values: values[-1]
    expected = [
        ("removed before placement", -log_figure(f"{logs}/2_1_floorplan.log", r"RSZ-0026\] Removed (\d+) buffers")),
        ("core_clk root, trunk and H-tree", log_figure(f"{logs}/4_1_cts.log", r"FLW-0961\] core_clk H-tree: (\d+) buffers", last)),
        ("core_clk branches and clusters", log_figure(f"{logs}/4_1_cts.log", r"FLW-0961\] .*, (\d+) branch and cluster buffers", last)),
        ("clock gate copies", log_figure(f"{logs}/4_1_cts.log", r"FLW-0962\] core_clk gate copies: (\d+) added", last)),
        ("clock gates merged into copies", -log_figure(f"{logs}/4_1_cts.log", r"FLW-0962\] .*, (\d+) gates merged", last)),
        ("core_clk balance buffers", log_figure(f"{logs}/4_1_cts.log", r"FLW-0971\] Clock balance round \d+: (\d+) branches")),
        ("core reset trees", log_figure(f"{logs}/3_3_place_gp.log", r"FLW-0954\] Reset trees: (\d+) buffers")),
        # Layouts before release 1.3 build no such tree and log no such line.
        ("scan_en, tree of the copies", log_figure(f"{logs}/4_1_cts.log", r"FLW-0966\] .* on a tree of (\d+) buffers", last,
                                                   optional=True)),
    ]
    builder = log_figure(f"{logs}/4_1_cts.log", r"CTS-0018\]\s+Created (\d+) clock buffers")
    counted_builder = cells["trees of the five port clocks"]
    expected = [(row, value, cells[row]) for row, value in expected]
    expected.append(("tree builder, all clocks", builder, counted_builder))

    # A spare that a fix has used stays a spare of the floorplan's count.
    spares = log_figure(f"{logs}/2_3_floorplan_tapcell.log", r"FLW-0994\] Spare cells: .*, (\d+) cells,", last,
                        optional=True)
    expected.append(("spare cells, free and used", spares,
                     cells["free groups, tie cells included"] + cells["used by a fix"]))
    return expected


def growth(args):
    masters = read_lef(args.lef)
    synthesized = read_netlist(args.netlist, masters)
    components, ports, nets, specials = read_def(args.layout)
    netlist = Netlist(components, ports, nets, masters)
    for name, master in components.items():
        if master not in masters:
            raise GrowthError(f"{args.layout}: instance {name} of unknown cell {master}")

    # Spares by the connection rule, with their pins on a supply
    net_pins = {name: net["pins"] for name, net in nets.items()}
    rails = set(specials) | {name for name, net in nets.items() if net["use"] in ("POWER", "GROUND")}
    for rail, pins in specials.items():
        for inst, pin in pins:
            if inst not in components:
                raise GrowthError(f"special net {rail} names the missing instance {inst}")
            if inst.startswith("spare_"):
                netlist.pin_net[inst][pin] = rail
    spares = Spares(components, netlist.pin_net, net_pins, rails)
    on_rails = spares.rail_inputs()
    if on_rails:
        listed = ", ".join(f"{cell} {pin} on {what}" for cell, pin, what in on_rails[:4])
        raise GrowthError(f"{len(on_rails)} spare inputs on a rail, such as {listed}")
    used = spares.used_cells(set(netlist.driver))

    labels = [row for _, row, _ in ROWS]
    cells = dict.fromkeys(labels, 0)
    area = dict.fromkeys(labels, 0.0)
    unknown = []
    uncounted = collections.Counter()
    uncounted_area = collections.Counter()

    # Cells of the layout
    for name, master in components.items():
        record = masters[master]
        if not counted(record):
            if record["class"] != "BLOCK" and name not in synthesized:
                uncounted[record["class"]] += 1
                uncounted_area[record["class"]] += record["area"]
            continue
        if name in synthesized:
            before = synthesized[name]
            if before != master:
                row = "swapped to scan flops (area only)" if re.match(r"sg13g2_dfrbp", before) and \
                    re.match(r"sg13g2_sdfrbp", master) else "resized (area only)"
                area[row] += record["area"] - masters[before]["area"]
            continue
        if spares.is_free(name):
            row = "free groups, tie cells included"
        elif name in used:
            row = "used by a fix"
        else:
            row = classify_added(netlist, name, master)
        if row is None:
            unknown.append(f"{name} ({master})")
            continue
        cells[row] += 1
        area[row] += record["area"]

    # Synthesized cells that the layout no longer has
    for name, master in synthesized.items():
        if not counted(masters[master]) or name in components:
            continue
        row = classify_removed(master)
        cells[row] -= 1
        area[row] -= masters[master]["area"]

    if unknown:
        listed = ", ".join(unknown[:10])
        raise GrowthError(f"{len(unknown)} added cells have no class, for example {listed}")

    synthesized_cells = [m for m in synthesized.values() if counted(masters[m])]
    routed_cells = [m for m in components.values() if counted(masters[m])]
    totals = {
        "synthesized": (len(synthesized_cells), sum(masters[m]["area"] for m in synthesized_cells)),
        "routed": (len(routed_cells), sum(masters[m]["area"] for m in routed_cells)),
        "growth": (sum(cells.values()), sum(area.values())),
    }
    remainder = (totals["routed"][0] - totals["synthesized"][0] - totals["growth"][0],
                 totals["routed"][1] - totals["synthesized"][1] - totals["growth"][1])
    return cells, area, totals, remainder, uncounted, uncounted_area


def text_table(cells, area, totals, remainder, uncounted, uncounted_area):
    lines = [f"{'class':<24} {'step or net':<36} {'cells':>8} {'area um2':>11}  held by"]
    for heading, row, held in ROWS:
        lines.append(f"{heading:<24} {row:<36} {cells[row]:>8,} {area[row]:>11,.0f}  {held}")
    lines.append("")
    lines.append(f"{'synthesized':<61} {totals['synthesized'][0]:>8,} {totals['synthesized'][1]:>11,.0f}")
    lines.append(f"{'growth, all classes':<61} {totals['growth'][0]:>+8,} {totals['growth'][1]:>+11,.0f}")
    lines.append(f"{'placed or routed':<61} {totals['routed'][0]:>8,} {totals['routed'][1]:>11,.0f}")
    lines.append(f"{'remainder':<61} {remainder[0]:>8,} {remainder[1]:>11,.1f}")
    for kind in sorted(uncounted):
        lines.append(f"{'not counted, ' + kind:<61} {uncounted[kind]:>8,} {uncounted_area[kind]:>11,.0f}")
    return "\n".join(lines)


def rst_table(cells, area, totals, remainder, source):
    lines = [f".. generated by scripts/cell_growth.py from {source}", "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 22 38 14 14", "",
             "   * - Class", "     - Step or net", "     - Cells", "     - Area (um2)"]
    heading_seen = None
    for heading, row, _ in ROWS:
        lines.append(f"   * - {heading if heading != heading_seen else ''}".rstrip())
        heading_seen = heading
        lines.append(f"     - {row}")
        lines.append(f"     - {cells[row]:,}")
        lines.append(f"     - {area[row]:,.0f}")
    for label, (count, size) in (("Synthesized", totals["synthesized"]), ("Growth", totals["growth"]),
                                 ("Routed", totals["routed"])):
        lines += [f"   * - {label}", "     -", f"     - {count:,}", f"     - {size:,.0f}"]
    lines += ["   * - Remainder", "     -", f"     - {remainder[0]:,}", f"     - {remainder[1]:,.0f}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--logs", help="layout logs of the base variant, checked against the classes")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()

    try:
        cells, area, totals, remainder, uncounted, uncounted_area = growth(args)
        checks = log_checks(args.logs, cells) if args.logs else []
    except GrowthError as error:
        print(f"CELL GROWTH FAIL: {error}")
        return 1

    print(text_table(cells, area, totals, remainder, uncounted, uncounted_area))
    if args.rst:
        print()
        print(rst_table(cells, area, totals, remainder, args.layout))

    failures = 0
    if checks:
        print()
    for row, logged, found in checks:
        if logged is None:
            status = "pass" if found == 0 else "FAIL"
            failures += status == "FAIL"
            print(f"log check {row:<34} log    none  layout {found:>7,}  {status}, the step is not in the logs")
            continue
        status = "pass" if logged == found else "FAIL"
        failures += status == "FAIL"
        print(f"log check {row:<34} log {logged:>7,}  layout {found:>7,}  {status}")
    if not args.logs:
        print("note: no layout logs given, so the classes were not checked against them")
    if remainder[0] != 0 or abs(remainder[1]) > 0.5:
        print(f"CELL GROWTH FAIL: remainder of {remainder[0]} cells and {remainder[1]:.1f} um2")
        return 1
    if failures:
        print(f"CELL GROWTH FAIL: {failures} classes differ from the layout logs")
        return 1
    print(f"CELL GROWTH PASS: {totals['synthesized'][0]:,} synthesized cells grew by {totals['growth'][0]:,} "
          f"to {totals['routed'][0]:,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
