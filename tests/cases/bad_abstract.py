#!/usr/bin/env python3
"""Bad abstracts for scripts/check_abstract.tcl and the top trial, each made from a good LEF of
the block.

    tests/cases/bad_abstract.py GOOD_LEF BAD_LEF move|layer|supply|size|bury|drop

move shifts core_clk by one Metal2 pitch (0.96 um) east, layer puts rx_dv0 on Metal3, supply
drops the westmost VSS stripe, size makes the block 0.48 um wider. bury moves core_clk 2.52 um
north, off the south edge and under the obstruction, and drop removes rx_dv0.
"""

import re
import sys

good, bad, mode = sys.argv[1:4]
with open(good) as handle:
    text = handle.read()


def pin_body(name):
    match = re.search(r"(  PIN %s\n.*?  END %s\n)" % (re.escape(name), re.escape(name)), text, re.S)
    if not match:
        sys.exit(f"no pin {name} in {good}")
    return match.group(1)


def shift(match, dx, dy):
    x0, y0, x1, y1 = (float(v) for v in match.group(1, 2, 3, 4))
    return f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"


rect = re.compile(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;")
if mode == "move":
    body = pin_body("core_clk")
    changed = rect.sub(lambda m: shift(m, 0.96, 0), body)
elif mode == "layer":
    body = pin_body("rx_dv0")
    changed = re.sub(r"LAYER Metal2 ;", "LAYER Metal3 ;", body)
elif mode == "supply":
    body = pin_body("VSS")
    stripes = rect.findall(body)
    west = min(stripes, key=lambda r: float(r[0]))
    changed = re.sub(r"\s+RECT\s+%s ;" % r" ".join(re.escape(v) for v in west), "", body, count=1)
elif mode == "size":
    body = re.search(r"SIZE [\d.]+ BY [\d.]+ ;", text).group(0)
    width, height = re.findall(r"[\d.]+", body)
    changed = f"SIZE {float(width) + 0.48:g} BY {height} ;"
elif mode == "bury":
    body = pin_body("core_clk")
    changed = rect.sub(lambda m: shift(m, 0, 2.52), body)
elif mode == "drop":
    body = pin_body("rx_dv0")
    changed = ""
else:
    sys.exit(f"unknown mode {mode}")
if changed == body:
    sys.exit(f"{mode}: nothing changed")
with open(bad, "w") as handle:
    handle.write(text.replace(body, changed, 1))
print(f"{mode}: {bad} written")
