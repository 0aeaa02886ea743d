"""Free spare cells, told by their names together with their connections"""

import re

# Kinds of a group: master, inputs and outputs
KINDS = {
    "inv_a": ("sg13g2_inv_2", ("A",), ("Y",)),
    "inv_b": ("sg13g2_inv_2", ("A",), ("Y",)),
    "buf": ("sg13g2_buf_2", ("A",), ("X",)),
    "flop": ("sg13g2_sdfrbp_1", ("D", "SCD", "SCE", "CLK", "RESET_B"), ("Q", "Q_N")),
    "nand2_a": ("sg13g2_nand2_1", ("A", "B"), ("Y",)),
    "nand2_b": ("sg13g2_nand2_1", ("A", "B"), ("Y",)),
    "nand3": ("sg13g2_nand3_1", ("A", "B", "C"), ("Y",)),
    "nor2_a": ("sg13g2_nor2_1", ("A", "B"), ("Y",)),
    "nor2_b": ("sg13g2_nor2_1", ("A", "B"), ("Y",)),
    "mux2": ("sg13g2_mux2_1", ("A0", "A1", "S"), ("X",)),
    "a21oi": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), ("Y",)),
    "o21ai": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), ("Y",)),
    "xor2": ("sg13g2_xor2_1", ("A", "B"), ("X",)),
    "tielo_a": ("sg13g2_tielo", (), ("L_LO",)),
    "tielo_b": ("sg13g2_tielo", (), ("L_LO",)),
    "tiehi_a": ("sg13g2_tiehi", (), ("L_HI",)),
    "tiehi_b": ("sg13g2_tiehi", (), ("L_HI",)),
}
TIE_KINDS = ("tielo_a", "tielo_b", "tiehi_a", "tiehi_b")
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
NAME = re.compile(r"^(spare_\d\d_(?:\d\d|w\d))_(\w+)$")
CONSTANT = re.compile(r"^\d*'[bh][01xz]$|^[01]$")


def group_of(name, master):
    """Group prefix and kind of a cell whose name and master fit a group, else None"""
    match = NAME.match(name)
    if not match or match[2] not in KINDS or KINDS[match[2]][0] != master:
        return None
    return match[1], match[2]


class Spares:
    """The connection rule over one netlist.

    cells maps an instance to its master, pins maps an instance to {pin: net}, and net_pins maps a
    net to its (instance, pin) pairs, where a port is ("PIN", name). rails names the supply nets.
    """

    def __init__(self, cells, pins, net_pins, rails=()):
        self.cells = cells
        self.pins = pins
        self.net_pins = net_pins
        self.rails = set(rails)
        self.named = {}
        for name, master in cells.items():
            if name.startswith("spare_"):
                place = group_of(name, master)
                if place:
                    self.named[name] = place

        # Nets driven by each group's tie cells
        self.tie_nets = {}
        for name, (prefix, kind) in self.named.items():
            if kind in TIE_KINDS:
                net = self.pins.get(name, {}).get(KINDS[kind][2][0])
                if net:
                    self.tie_nets.setdefault(prefix, set()).add(net)

        # Logic cells first, then the tie cells, whose freedom depends on their loads
        self.free = {}
        for name, (prefix, kind) in self.named.items():
            if kind not in TIE_KINDS and self._free_logic(name, prefix, kind):
                self.free[name] = prefix
        for name, (prefix, kind) in self.named.items():
            if kind in TIE_KINDS and self._free_tie(name, prefix, kind):
                self.free[name] = prefix

    def _unloaded(self, name, pin):
        net = self.pins.get(name, {}).get(pin)
        return net is None or self.net_pins.get(net, []) == [(name, pin)]

    def _free_logic(self, name, prefix, kind):
        _, inputs, outputs = KINDS[kind]
        own = self.tie_nets.get(prefix, set())
        connected = self.pins.get(name, {})
        if any(connected.get(pin) not in own for pin in inputs):
            return False
        return all(self._unloaded(name, pin) for pin in outputs)

    def _free_tie(self, name, prefix, kind):
        pin = KINDS[kind][2][0]
        net = self.pins.get(name, {}).get(pin)
        if net is None:
            return True
        for load in self.net_pins.get(net, []):
            if load == (name, pin):
                continue
            if load[0] == "PIN" or self.free.get(load[0]) != prefix or self.named[load[0]][1] in TIE_KINDS:
                return False
        return True

    def is_free(self, name):
        return name in self.free

    def used_cells(self, driven):
        """Group cells that a fix has taken, as {name: prefix}.

        Such a cell is not free, every input is on a tie net of its own group or on a net that
        driven names and no tie cell holds, and an output has a load. A tie cell of a group is taken
        once its net reaches anything but free spares of that group.
        """
        used = {}
        for name, (prefix, kind) in self.named.items():
            if name in self.free:
                continue
            _, inputs, outputs = KINDS[kind]
            own = self.tie_nets.get(prefix, set())
            connected = self.pins.get(name, {})
            if not all(self._held(connected.get(pin), own, driven) for pin in inputs):
                continue
            if all(self._unloaded(name, pin) for pin in outputs):
                continue
            used[name] = prefix
        return used

    def _held(self, net, own, driven):
        if net is None:
            return False
        if net in own:
            return True
        return net in driven and net not in self.rails and not CONSTANT.match(net) and self.tie_driver(net) is None

    def tie_driver(self, net):
        """The tie cell on a net, or None"""
        for inst, pin in self.net_pins.get(net, []):
            if inst != "PIN" and TIE_OUTPUTS.get(self.cells.get(inst)) == pin:
                return inst
        return None

    def rail_inputs(self):
        """Inputs of spare-named group cells on a supply, a constant or a tie that is not their group's.

        Returns (cell, pin, what) for each.
        """
        found = []
        for name, (prefix, kind) in sorted(self.named.items()):
            connected = self.pins.get(name, {})
            for pin in KINDS[kind][1]:
                net = connected.get(pin)
                if net is None:
                    continue
                if net in self.rails:
                    found.append((name, pin, f"the supply {net}"))
                elif CONSTANT.match(net):
                    found.append((name, pin, f"the constant {net}"))
                elif net not in self.tie_nets.get(prefix, set()):
                    tie = self.tie_driver(net)
                    if tie is None:
                        continue
                    owner = self.named.get(tie)
                    if owner:
                        found.append((name, pin, f"{net}, the tie net of {owner[0]}"))
                    else:
                        found.append((name, pin, f"{net}, tied by {tie}"))
        return found
