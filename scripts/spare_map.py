#!/usr/bin/env python3
"""Map of the spare groups on the routed block, drawn with ImageMagick."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_rule import Spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for the SRAM sizes")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Macro sizes
    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))

    # Die, macros and spare cells
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    macros = []
    groups = {}
    masters = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        masters[name.replace("\\", "")] = master
        x, y = float(x) / units, float(y) / units
        if master in sizes:
            macros.append((name.split(".")[0], x, y) + sizes[master])
        match = re.match(r"(spare_\d\d_(?:\d\d|w\d))_", name)
        if match:
            groups.setdefault(match.group(1), []).append((x, y))
    if not macros or not groups:
        sys.exit(f"SPARE MAP FAIL: {len(macros)} macros and {len(groups)} spare groups in {args.def_file}")

    # Groups with a cell that a fix has used, by the connection rule
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    pins = {}
    net_pins = {}
    for entry in re.split(r"\n\s*- ", nets)[1:]:
        net = entry.split(None, 1)[0].replace("\\", "")
        for cell, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ", 1)[0]):
            cell = cell.replace("\\", "")
            net_pins.setdefault(net, []).append((cell, pin))
            pins.setdefault(cell, {})[pin] = net
    spares = Spares(masters, pins, net_pins)
    used = {}
    for name in masters:
        if name.startswith("spare_") and name in spares.named and not spares.is_free(name):
            used.setdefault(spares.named[name][0], []).append(name)

    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)

    def point(x, y):
        return round((x - die[0]) * scale), round(height - (y - die[1]) * scale)

    draw = ["-fill", "none", "-stroke", "gray60", "-draw", f"rectangle 0,0 {args.width - 1},{height - 1}"]
    for name, x, y, width, tall in macros:
        x0, y1 = point(x, y)
        x1, y0 = point(x + width, y + tall)
        draw += ["-fill", "gray80", "-stroke", "gray40", "-draw", f"rectangle {x0},{y0} {x1},{y1}",
                 "-fill", "black", "-stroke", "none", "-font", "DejaVu-Sans", "-pointsize", "12",
                 "-draw", f"text {x0 + 4},{(y0 + y1) // 2 + 4} '{name}'"]
    for name, cells in sorted(groups.items()):
        cx = sum(x for x, _ in cells) / len(cells)
        cy = sum(y for _, y in cells) / len(cells)
        px, py = point(cx, cy)
        colour = "blue" if "_w" in name else "red"
        draw += ["-fill", colour, "-stroke", "none", "-draw", f"rectangle {px - 3},{py - 3} {px + 3},{py + 3}"]
        if name in used:
            draw += ["-fill", "none", "-stroke", "green", "-strokewidth", "2",
                     "-draw", f"rectangle {px - 7},{py - 7} {px + 7},{py + 7}", "-strokewidth", "1"]
    subprocess.run(["convert", "-size", f"{args.width}x{height}", "xc:white"] + draw + [args.out], check=True)
    for name, cells in sorted(used.items()):
        print(f"used in {name}: {', '.join(sorted(cells))}")
    print(f"SPARE MAP: {len(groups)} groups, {len(used)} with used cells ({sum(len(c) for c in used.values())} cells), "
          f"{len(macros)} macros, written to {args.out}")


if __name__ == "__main__":
    main()
