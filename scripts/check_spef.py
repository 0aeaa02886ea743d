#!/usr/bin/env python3
"""Each corner's SPEF against the signal nets and pins of the routed DEF.

    scripts/check_spef.py DEF SPEF...
"""

import re
import sys

# The routed block extracts at about 0.16 fF/um at nominal capacitance. The bounds leave room for
# the corner scaling and catch a wrong unit or scale in the header.
CAP_PER_UM = (0.05, 0.40)
CAP_TOLERANCE = 1e-6
LISTED = 5

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
WIRING = re.compile(r"(?:^|\s)(?:ROUTED|NEW)\s")
DIRECTIONS = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}


def plain(name):
    """A name without the escapes that DEF and SPEF put before brackets, dots and dollars."""
    return re.sub(r"\\(.)", r"\1", name)


def wire_length(statement, units):
    """Length in microns of the wire segments in one ROUTED or NEW statement of a net."""
    # A RECT patch and everything after it adds no length
    statement = statement.split(" RECT ")[0]
    length = 0.0
    previous = None
    for x_text, y_text in POINT.findall(statement):
        x = previous[0] if x_text == "*" else int(x_text)
        y = previous[1] if y_text == "*" else int(y_text)
        if previous is not None:
            length += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return length / units


def read_def(path):
    units = None
    pins = {}
    nets = {}
    section = None
    current = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": plain(words[1]), "use": "SIGNAL", "direction": None}
                    pins[pin["name"]] = pin
                for key in ("USE", "DIRECTION"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
            elif section == "NETS":
                if words[0] == "-":
                    current = {"use": "SIGNAL", "routed": False, "length": 0.0}
                    nets[plain(words[1])] = current
                if "USE" in words:
                    current["use"] = words[words.index("USE") + 1]
                wiring = WIRING.search(line)
                if wiring:
                    current["routed"] = True
                    current["length"] += wire_length(line[wiring.start():], units)
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    if not nets:
        raise ValueError(f"{path}: no NETS section")
    signal_pins = {name: DIRECTIONS.get(pin["direction"]) for name, pin in pins.items()
                   if pin["use"] not in ("POWER", "GROUND")}
    signal_nets = {name: net for name, net in nets.items() if net["use"] not in ("POWER", "GROUND")}
    return signal_pins, signal_nets


def read_spef(path):
    scale = None
    names = {}
    ports = {}
    nets = {}
    problems = []
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*C_UNIT":
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword
            elif keyword == "*D_NET":
                if net is not None:
                    problems.append(f"line {number}: D_NET {net['name']} has no *END")
                name = plain(names.get(words[1], words[1]))
                net = {"name": name, "total": float(words[2]), "sum": 0.0}
                if name in nets:
                    problems.append(f"line {number}: D_NET {name} a second time")
                nets[name] = net
                section = keyword
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise ValueError(f"{path} line {number}: {keyword} outside a D_NET")
                section = keyword
            elif keyword == "*END":
                if net is None:
                    raise ValueError(f"{path} line {number}: *END outside a D_NET")
                if abs(net["sum"] - net["total"]) > CAP_TOLERANCE + 1e-4 * abs(net["total"]):
                    problems.append(f"D_NET {net['name']}: total {net['total']:g}, entries {net['sum']:g}")
                net = None
                section = None
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports[plain(names.get(words[0], words[0]))] = words[1]
            elif section == "*CAP":
                if len(words) not in (3, 4):
                    raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}")
                net["sum"] += float(words[-1])
    if scale is None:
        raise ValueError(f"{path}: no *C_UNIT")
    if net is not None:
        problems.append(f"D_NET {net['name']} has no *END at the end of the file")
    return scale, ports, nets, problems


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
    return ", ".join(names[:LISTED]) + more


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_spef.py DEF SPEF...")
    failures = []

    pins, nets = read_def(sys.argv[1])
    routed = {name for name, net in nets.items() if net["routed"]}
    unrouted = set(nets) - routed
    print(f"def: {len(nets)} signal nets, {len(routed)} routed, {len(pins)} signal pins")
    if unrouted:
        print(f"def unrouted: {listed(unrouted)}")

    for path in sys.argv[2:]:
        scale, ports, spef_nets, problems = read_spef(path)
        missing = routed - set(spef_nets)
        unknown = set(spef_nets) - set(nets)
        name = path.rsplit("/", 1)[-1]
        total = sum(net["total"] for net in spef_nets.values()) * scale
        length = sum(nets[net]["length"] for net in spef_nets if net in nets)
        per_um = 1e3 * total / length if length else 0.0
        negative = [net for net, values in spef_nets.items() if values["total"] < 0]
        print(f"spef {name}: {len(spef_nets)} nets, {len(missing)} routed nets missing, "
              f"{len(unknown)} unknown, {len(ports)} ports")
        print(f"spef {name}: {total:.2f} pF on {length / 1e3:.1f} mm of wire, {per_um:.3f} fF/um")

        if missing:
            failures.append(f"{name}: routed nets without a D_NET: {listed(missing)}")
        if unknown:
            failures.append(f"{name}: D_NETs that the DEF lacks: {listed(unknown)}")
        if set(ports) != set(pins):
            failures.append(f"{name}: ports differ, only in the SPEF: {listed(set(ports) - set(pins)) or '-'}, "
                            f"only in the DEF: {listed(set(pins) - set(ports)) or '-'}")
        else:
            turned = [port for port in ports if ports[port] != pins[port]]
            if turned:
                failures.append(f"{name}: port directions differ: {listed(turned)}")
        if negative:
            failures.append(f"{name}: negative total capacitance: {listed(negative)}")
        if not CAP_PER_UM[0] <= per_um <= CAP_PER_UM[1]:
            failures.append(f"{name}: {per_um:.3f} fF/um outside {CAP_PER_UM[0]} to {CAP_PER_UM[1]}")
        failures.extend(f"{name}: {problem}" for problem in problems[:LISTED])
        if len(problems) > LISTED:
            failures.append(f"{name}: {len(problems) - LISTED} more such problems")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SPEF {'FAIL' if failures else 'PASS'}: {len(sys.argv) - 2} read against {len(routed)} routed nets")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"SPEF FAIL: {error}")
        sys.exit(1)
