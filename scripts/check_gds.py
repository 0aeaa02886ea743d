#!/usr/bin/env python3
"""The block's GDS against the routed DEF, the abstract LEF, the committed pin order and the kit's layer map.

    check_gds.py --def DEF --lef LEF --pin-order CSV --layer-map MAP --signals N [--macro-gds GDS]... GDS

Runs in a Python that has the klayout module.
"""

import argparse
import collections
import re
import sys

import klayout.db as db

TOP = "valance_irt"
SUPPLY_USES = ("power", "ground")
LISTED = 5


def listed(names):
    names = sorted(names)
    more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
    return ", ".join(names[:LISTED]) + more


def read_layer_map(path):
    """{(layer name, purpose): {(number, datatype)}}; pin labels are under the purpose NAME."""
    layers = collections.defaultdict(set)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise ValueError(f"{path} line {number}: cannot read {line.strip()!r}")
            gds = (int(words[2]), int(words[3]))
            if words[0] == "NAME":
                layers[(words[1].split("/")[0], "NAME")].add(gds)
            else:
                for purpose in words[1].split(","):
                    layers[(words[0], purpose)].add(gds)
    return layers


def read_def(path):
    """Die in microns and the number of components per master, read up to the end of COMPONENTS."""
    units = die = declared = None
    masters = collections.Counter()
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    raise ValueError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = points
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                in_components = True
            elif in_components and words[0] == "END":
                break
            elif in_components and words[0] == "-":
                masters[words[2]] += 1
    if units is None or die is None or declared is None:
        raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    return [value / units for value in die], declared, masters


def read_lef_size(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (TOP, TOP), text, re.M | re.S)
    size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE of MACRO {TOP}")
    return float(size.group(1)), float(size.group(2))


def read_pin_order(path):
    """{name: [(layer, box in microns, use)]}, boxes built as the abstract check builds them."""
    pins = collections.defaultdict(list)
    with open(path) as handle:
        rows = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    columns = rows[0].split(",")
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) != len(columns):
            raise ValueError(f"{path}: cannot read {row!r}")
        pin = dict(zip(columns, fields))
        x, y = float(pin["x_um"]), float(pin["y_um"])
        along, across = float(pin["width_um"]), float(pin["length_um"])
        width, height = (across, along) if pin["edge"] in ("east", "west") else (along, across)
        box = db.DBox(x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        pins[pin["name"]].append((pin["layer"], box, pin["use"]))
    return pins


def layer_indexes(layout, numbers):
    return [index for index in layout.layer_indexes()
            if (layout.get_info(index).layer, layout.get_info(index).datatype) in numbers]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--signals", type=int, required=True)
    parser.add_argument("--macro-gds", action="append", default=[])
    options = parser.parse_args()
    failures = []

    layers = read_layer_map(options.layer_map)
    print(f"layer map: {len(layers)} layer purposes from {options.layer_map}")

    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"top: {', '.join(tops) or 'none'}")
    if tops != [TOP]:
        failures.append(f"top cells {', '.join(tops) or 'none'}, not {TOP} alone")
    top = layout.cell(TOP)
    if top is None:
        print(f"GDS FAIL: {failures[0]}")
        sys.exit(1)

    # Outline
    die, declared, masters = read_def(options.def_file)
    lef_width, lef_height = read_lef_size(options.lef)
    box = top.dbbox()
    print(f"size: GDS ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}), "
          f"DEF die ({die[0]:.3f} {die[1]:.3f}) ({die[2]:.3f} {die[3]:.3f}), LEF {lef_width:.3f} x {lef_height:.3f} um")
    gds_die = [round(value / layout.dbu) for value in (box.left, box.bottom, box.right, box.top)]
    if gds_die != [round(value / layout.dbu) for value in die]:
        failures.append("bounding box is not the DEF die")
    if [round(value / layout.dbu) for value in (die[2] - die[0], die[3] - die[1])] != \
            [round(value / layout.dbu) for value in (lef_width, lef_height)]:
        failures.append("LEF SIZE is not the DEF die")

    # Cells
    # The kit's SRAM GDS leaves some bit-cell placeholders empty, so an empty cell is accepted only
    # where the macro's own GDS has the same cell empty.
    kit_empty = set()
    macros = []
    for path in options.macro_gds:
        kit = db.Layout()
        kit.read(path)
        kit_empty.update(cell.name for cell in kit.each_cell() if cell.is_empty())
        for macro in kit.top_cells():
            copy = layout.cell(macro.name)
            macros.append(macro.name)
            if copy is None or copy.dbbox() != macro.dbbox():
                failures.append(f"macro {macro.name} differs in extent from {path}")
    print(f"macros: {', '.join(macros) or 'none given'}, each as large as in the kit's GDS")
    used = [layout.cell(index) for index in top.called_cells()]
    ghosts = [cell.name for cell in used if cell.is_ghost_cell()]
    empty = [cell.name for cell in used if cell.is_empty() and not cell.is_ghost_cell()]
    print(f"cells: {len(used)} referenced, {len(ghosts)} undefined, {len(empty)} empty "
          f"({len([name for name in empty if name in kit_empty])} empty in the kit's macro GDS too)")
    if ghosts:
        failures.append(f"undefined cells: {listed(ghosts)}")
    if set(empty) - kit_empty:
        failures.append(f"empty cells: {listed(set(empty) - kit_empty)}")

    # Instances
    # Every DEF component is placed in the top, fillers and antenna diodes included (the kit's
    # cells need no tap cells). The router's vias are the only other cells placed there.
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    components = sum(count for name, count in placed.items() if name in masters)
    vias = sum(count for name, count in placed.items() if name.startswith("VIA_"))
    fillers = sum(count for name, count in placed.items() if name.startswith("sg13g2_fill_"))
    print(f"instances: {sum(placed.values())} in the top, {vias} vias, {components} cells "
          f"({fillers} fillers) for {declared} DEF components")
    others = [name for name in placed if name not in masters and not name.startswith("VIA_")]
    differing = [name for name in masters if placed[name] != masters[name]]
    if others:
        failures.append(f"instances of cells that are no DEF master and no via: {listed(others)}")
    if components != declared or sum(masters.values()) != declared:
        failures.append(f"{components} cells in the GDS, COMPONENTS {declared} in the DEF")
    if differing:
        failures.append(f"masters placed a different number of times: {listed(differing)}")

    # Pin labels
    pins = read_pin_order(options.pin_order)
    labels = collections.defaultdict(list)
    for layer_name in {layer for shapes in pins.values() for layer, _, _ in shapes}:
        numbers = layers.get((layer_name, "NAME"))
        if not numbers:
            raise ValueError(f"no pin label purpose for {layer_name} in {options.layer_map}")
        for index in layer_indexes(layout, numbers):
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels[shape.text_string].append((layer_name, shape.dtext.position()))
    labelled = collections.Counter()
    unlabelled = []
    for name, shapes in pins.items():
        if any(layer == label_layer and box.contains(point)
               for label_layer, point in labels.get(name, []) for layer, box, _ in shapes):
            labelled[(shapes[0][2] not in SUPPLY_USES, shapes[0][0])] += 1
        else:
            unlabelled.append(name)
    signals = [name for name, shapes in pins.items() if shapes[0][2] not in SUPPLY_USES]
    supplies = {name: shapes[0][0] for name, shapes in pins.items() if shapes[0][2] in SUPPLY_USES}
    print(f"labels: {sum(count for (signal, _), count in labelled.items() if signal)} of {len(signals)} signal pins "
          f"({', '.join(f'{layer} {count}' for (signal, layer), count in sorted(labelled.items()) if signal)}), "
          f"{len(unlabelled)} unlabelled, {len(set(labels) - set(pins))} labels naming no pin")
    print(f"supplies: {', '.join(f'{name} on {layer}' for name, layer in sorted(supplies.items()))}, "
          f"{sum(count for (signal, _), count in labelled.items() if not signal)} labelled")
    if len(signals) != options.signals:
        failures.append(f"{len(signals)} signal pins in the pin order, not {options.signals}")
    if unlabelled:
        failures.append(f"pins without a label inside them: {listed(unlabelled)}")
    if set(labels) - set(pins):
        failures.append(f"labels that name no pin: {listed(set(labels) - set(pins))}")
    if supplies != {"VDD": "TopMetal1", "VSS": "TopMetal1"}:
        failures.append(f"supplies in the pin order are {supplies}, not VDD and VSS on TopMetal1")

    # TopMetal2
    numbers = {gds for (name, _), values in layers.items() if name == "TopMetal2" for gds in values}
    if not numbers:
        raise ValueError(f"no TopMetal2 in {options.layer_map}")
    shapes = 0
    for index in layer_indexes(layout, numbers):
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    print(f"TopMetal2: {shapes} shapes on {' '.join(f'{l}/{d}' for l, d in sorted(numbers))}")
    if shapes:
        failures.append(f"{shapes} shapes on TopMetal2")

    if failures:
        print(f"GDS FAIL: {'; '.join(failures)}")
        sys.exit(1)
    print(f"GDS PASS {options.gds}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"GDS FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
