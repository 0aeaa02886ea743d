#!/usr/bin/env python3
"""Bad case for the scan shift check: a stitch log with chain 12 on the wrong clock and chain 15 one flop short.

    wrong_stitch.py STITCH_LOG OUTPUT
"""
import re
import sys

source, output = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
changed = 0
for index, line in enumerate(lines):
    match = re.match(r"(\[INFO FLW-0933\] Scan chain (\d+) on )(\w+)(: )(\d+)( flops.*)", line, re.S)
    if not match:
        continue
    head, chain, clock, colon, length, tail = match.groups()
    if chain == "12":
        lines[index] = f"{head}rx_clk0{colon}{length}{tail}"
        changed += 1
    elif chain == "15":
        lines[index] = f"{head}{clock}{colon}{int(length) - 1}{tail}"
        changed += 1
if changed != 2:
    sys.exit(f"wrong_stitch: chains 12 and 15 not found in {source}")
open(output, "w").write("".join(lines))
