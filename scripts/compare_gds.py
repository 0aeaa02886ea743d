#!/usr/bin/env python3
"""A metal-only ECO's GDS against the release GDS, layer by layer and cell by cell.

    compare_gds.py [--top CELL] [--layers LYP] REFERENCE NEW REPORT

Runs in a Python that has the klayout module.
"""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"no klayout module in {sys.executable}: {error}")
    print("COMPARE GDS FAIL: 1 problems")
    sys.exit(1)

FREE = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")
TOP_METALS = ("TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
LISTED = 20

METHOD = """\
method     hierarchical and exact (KLayout LayoutDiff, tolerance 0, nothing flattened). Cells are
           paired by name. Each parent's instances are compared as a multiset of (cell name,
           transformation) with arrays expanded, and each cell's own shapes as a multiset per GDS
           layer and datatype. Properties (instance and net names) are not compared.
datatypes  every datatype of a GDS layer number counts as that kit layer (drawing, pin, label
           text, fill and the rest), so a pin or label on TopMetal1 is held like its drawing.
held       every layer but Metal1 to Metal5 and Via1 to Via4. A cell that carries a held shape
           (a standard cell, an SRAM, a top via) must be placed exactly as in the reference, with
           every layer of it and of the cells below it unchanged. Only the top cell and the cells
           with metal and via shapes alone (the router's vias) may change, and there only on
           Metal1 to Metal5 and Via1 to Via4.
counts     flat, every shape as placed in the top cell, summed through the hierarchy. The top
           cell's own shapes are compared exactly, an instance found in one GDS only brings its
           cell's whole flat count, and a difference inside a cell counts once for each placement
           the two GDS share. Reference - removed + added = new is checked on every layer."""


def read_kit_layers(path):
    """{GDS layer number: kit layer name}, the name being the .lyp entry's name before its purpose."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").split(".")[0]
        if not match or not name:
            continue
        number = int(match.group(1))
        if names.setdefault(number, name) != name:
            raise ValueError(f"{path}: GDS layer {number} is named both {names[number]} and {name}")
    missing = [name for name in FREE + TOP_METALS if name not in names.values()]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return names


def listed(lines):
    more = [f"... and {len(lines) - LISTED} more"] if len(lines) > LISTED else []
    return lines[:LISTED] + more


def where(layout, instance):
    trans = instance.cplx_trans
    scale = f" *{trans.mag:g}" if trans.is_mag() else ""
    return f"{trans.to_s().split()[0]}{scale} {trans.disp.x * layout.dbu:.3f},{trans.disp.y * layout.dbu:.3f}"


def shapes(count):
    return f"{count} shape{'' if count == 1 else 's'}"


class Side:
    """One GDS: its top cell, each cell's own shape counts per kit layer, its children and flat counts."""

    def __init__(self, label, path, kit_layers, top_name, problems):
        self.label = label
        self.path = path
        self.layout = None
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{label}: {path} is missing or empty")
            return
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        self.top_name = top_name or (tops[0] if len(tops) == 1 else None)
        if tops != [self.top_name]:
            problems.append(f"{label}: top cells {', '.join(tops) or 'none'}, expected {top_name or 'one'}")
            return
        self.layout = layout
        self.top = layout.cell(self.top_name)
        if self.top.is_empty():
            problems.append(f"{label}: top cell {self.top_name} is empty")
        ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
        if ghosts:
            problems.append(f"{label}: cells used but not defined: {', '.join(sorted(ghosts)[:LISTED])}")

        # Kit layer of each layer index
        self.names = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                problems.append(f"{label}: layer {info} has no GDS layer and datatype")
                name = str(info)
            elif info.layer in kit_layers:
                name = kit_layers[info.layer]
            else:
                problems.append(f"{label}: GDS layer {info.layer}/{info.datatype} is not in the kit's layer table")
                name = f"{info.layer}/{info.datatype}"
            self.names[index] = name
        self.datatypes = collections.defaultdict(set)
        for index, name in self.names.items():
            self.datatypes[name].add(layout.get_info(index).to_s())

        # Own counts and children
        self.own = {}
        self.children = {}
        for cell in layout.each_cell():
            counts = collections.Counter()
            for index, name in self.names.items():
                counts[name] += cell.shapes(index).size()
            self.own[cell.cell_index()] = counts
            children = collections.Counter()
            for instance in cell.each_inst():
                children[instance.cell_index] += instance.size()
            self.children[cell.cell_index()] = children

        # Flat counts and held layers, bottom up
        self.flat = {}
        self.held = {}
        for index in layout.each_cell_bottom_up():
            flat = collections.Counter(self.own[index])
            held = {name for name, count in flat.items() if count and name not in FREE}
            for child, count in self.children[index].items():
                for name, number in self.flat[child].items():
                    flat[name] += number * count
                held |= self.held[child]
            self.flat[index] = flat
            self.held[index] = held

        # Placed cells and everything below them, top down
        self.frozen = set()
        for index in layout.each_cell_top_down():
            if index in self.frozen or (index != self.top.cell_index() and self.held[index]):
                self.frozen.add(index)
                self.frozen.update(self.children[index])

    def name(self, index):
        return self.layout.cell(index).name


class Differences:
    """LayoutDiff's findings gathered per cell, kit layer and side."""

    def __init__(self, reference, new):
        self.sides = (reference, new)
        self.shapes = collections.Counter()
        self.instances = []
        self.only = ([], [])
        self.cell = None
        self.layer = None
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.only[0].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.only[1].append(cell.name)
        diff.on_instance_in_a_only = lambda instance, properties: self.instance(0, instance)
        diff.on_instance_in_b_only = lambda instance, properties: self.instance(1, instance)
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", lambda shape, properties: self.shape(0))
            setattr(diff, f"on_{kind}_in_b_only", lambda shape, properties: self.shape(1))
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.FlattenArrayInsts
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        self.same = diff.compare(reference.top, new.top, flags, 0)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        side = self.sides[0] if index_a >= 0 else self.sides[1]
        self.layer = side.names[index_a if index_a >= 0 else index_b]

    def shape(self, side):
        self.shapes[(self.cell, self.layer, side)] += 1

    # LayoutDiff hands over a temporary instance, so it is copied before the call returns
    def instance(self, side, instance):
        self.instances.append((self.cell, side, instance.dup()))


def compare(reference, new, differences, problems):
    """Flat counts per kit layer, as {name: [reference, new, removed, added]}, and the problems found."""
    sides = (reference, new)
    words = ("removed", "added")
    frozen = {side.name(index) for side in sides for index in side.frozen}

    # Shapes
    for (cell, layer, side), count in sorted(differences.shapes.items()):
        if layer not in FREE:
            problems.append(f"{cell}: {shapes(count)} {words[side]} on {layer}")
        elif cell in frozen:
            problems.append(f"{cell}: {shapes(count)} {words[side]} on {layer} inside a placed cell")

    # Instances
    unmatched = collections.Counter()
    for parent, side, instance in differences.instances:
        layout = sides[side].layout
        child = instance.cell_index
        unmatched[(parent, side, layout.cell(child).name)] += instance.size()
        held = sides[side].held[child]
        text = f"{parent}: {layout.cell(child).name} at {where(layout, instance)} only in the {sides[side].label}"
        if held:
            layers = sorted(held)
            problems.append(f"{text} ({', '.join(layers[:8])}{' ...' if len(layers) > 8 else ''})")
        elif parent in frozen:
            problems.append(f"{text} inside a placed cell")

    # Placements shared by both, top down through the reference
    shared = collections.Counter({reference.top_name: 1})
    by_name = {side: {side.name(index): index for index in side.children} for side in sides}
    for index in reference.layout.each_cell_top_down():
        parent = reference.name(index)
        if not shared[parent] or parent not in by_name[new]:
            continue
        placed = [collections.Counter({side.name(child): count for child, count in side.children[cell].items()})
                  for side, cell in ((reference, index), (new, by_name[new][parent]))]
        for name in set(placed[0]) | set(placed[1]):
            common = [placed[side][name] - unmatched[(parent, side, name)] for side in (0, 1)]
            if common[0] != common[1]:
                problems.append(f"{parent}: instances of {name} do not pair up between the two GDS")
            shared[name] += shared[parent] * min(common)

    # Counts
    names = set(FREE) | set(TOP_METALS)
    for side in sides:
        names |= set(side.names.values())
    counts = {name: [reference.flat[reference.top.cell_index()][name], new.flat[new.top.cell_index()][name], 0, 0]
              for name in names}
    for (cell, layer, side), count in differences.shapes.items():
        counts[layer][2 + side] += count * shared[cell]
    for parent, side, instance in differences.instances:
        for name, count in sides[side].flat[instance.cell_index].items():
            counts[name][2 + side] += count * instance.size() * shared[parent]
    for name, (before, after, removed, added) in sorted(counts.items()):
        if before - removed + added != after:
            problems.append(f"{name}: {before} - {removed} + {added} shapes is not the new GDS's {after}")
    if differences.same != (not differences.shapes and not differences.instances):
        problems.append("the comparison's verdict does not match the differences it reported")
    return counts


def table(title, rows, sides):
    lines = [title, f"  {'layer':<12} {'gds':<22} {'reference':>10} {'new':>10} {'removed':>9} {'added':>9}  status"]
    for name, number, (before, after, removed, added), status in rows:
        datatypes = sorted(sides[0].datatypes.get(name, set()) | sides[1].datatypes.get(name, set()),
                           key=lambda text: [int(value) for value in re.findall(r"\d+", text)])
        gds = " ".join(datatypes) or (f"{number}" if number is not None else "-")
        lines.append(f"  {name:<12} {gds:<22} {before:>10} {after:>10} {removed:>9} {added:>9}  {status}")
    return lines


def report(options, reference, new, differences, counts, kit_layers, elapsed):
    numbers = {name: number for number, name in kit_layers.items()}
    sides = (reference, new)
    held_names = sorted((name for name in counts if name not in FREE),
                        key=lambda name: (name in TOP_METALS, numbers.get(name, 1000), name))
    held = [(name, numbers.get(name), counts[name], "CHANGED" if any(counts[name][2:]) else "unchanged")
            for name in held_names]
    free = [(name, numbers[name], counts[name], "changed" if any(counts[name][2:]) else "unchanged")
            for name in FREE]
    lines = [f"top cell   {reference.top_name}, {len(reference.own)} cells in the reference and {len(new.own)} "
             f"in the new GDS, {sum(reference.children[reference.top.cell_index()].values())} and "
             f"{sum(new.children[new.top.cell_index()].values())} instances in the top, dbu {reference.layout.dbu} um",
             f"layers     the kit's layer table {options.layers}, {len(kit_layers)} GDS layer numbers",
             METHOD,
             f"runtime    {elapsed:.0f} s",
             ""]
    lines += table("held layers (must be unchanged)", held, sides) + [""]
    lines += table("Metal1 to Metal5 and Via1 to Via4", free, sides) + [""]
    for side, names in zip(sides, differences.only):
        if names:
            lines.append(f"cells only in the {side.label}: {', '.join(listed(sorted(names)))}")
    return lines, [name for name, _, _, status in free if status == "changed"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("report")
    parser.add_argument("--top")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LAYERS))
    options = parser.parse_args()
    start = time.time()
    problems = []
    lines = ["GDS comparison of a metal-only ECO with its release",
             f"reference  {options.reference}",
             f"new        {options.new}"]
    try:
        kit_layers = read_kit_layers(options.layers)
        reference = Side("reference", options.reference, kit_layers, options.top, problems)
        top_name = options.top or (reference.top_name if reference.layout else None)
        new = Side("new GDS", options.new, kit_layers, top_name, problems)
        if reference.layout and new.layout:
            if reference.layout.dbu != new.layout.dbu:
                problems.append(f"dbu {reference.layout.dbu} um in the reference, {new.layout.dbu} um in the new GDS")
            else:
                differences = Differences(reference, new)
                counts = compare(reference, new, differences, problems)
                table_lines, changed = report(options, reference, new, differences, counts, kit_layers,
                                              time.time() - start)
                lines += table_lines
    except Exception as error:
        problems.append(f"{type(error).__name__}: {error}")

    if problems:
        lines += [f"problems ({len(problems)})"] + [f"  {problem}" for problem in listed(problems)]
        lines.append(f"COMPARE GDS FAIL: {len(problems)} problems")
    else:
        masks = ", ".join(f"{name} {counts[name][2]} removed {counts[name][3]} added" for name in changed) or "none"
        lines.append(f"COMPARE GDS PASS: held layers and placed cells unchanged, {len(changed)} of {len(FREE)} "
                     f"metal and via masks changed ({masks})")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    try:
        os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
        with open(options.report, "w") as handle:
            handle.write(text)
    except OSError as error:
        print(f"COMPARE GDS FAIL: 1 problems (cannot write {options.report}: {error})")
        sys.exit(1)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
