#!/usr/bin/env python3
"""Bad case for the scan check: a spare flop stitched ahead of the first flop of one chain, its clock,
reset and scan enable left on its group's tie net.

    tests/cases/spare_flop_in_chain.py NETLIST OUTPUT CHAIN SPARE_FLOP
"""

import re
import sys

netlist, output, chain, spare = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
with open(netlist) as handle:
    text = handle.read()

# Forward from the port through buffers and delay cells to the first scan flop
net = "scan_in[%d]" % chain
for _ in range(32):
    link = re.compile(r"\.SCD\(%s\)" % re.escape(net))
    if link.search(text):
        break
    buffer = re.search(r"\(\.A\(%s\),\s*\.X\(([^)]+)\)\)" % re.escape(net), text)
    if not buffer:
        sys.exit(f"no scan flop behind scan_in[{chain}]")
    net = buffer.group(1)
if len(link.findall(text)) != 1:
    sys.exit(f"no single scan flop on {net}")

# The spare flop takes the chain's net and drives the first flop's scan data
scan_q = f"{spare}_scan_q"
tie = f"{spare.rsplit('_', 1)[0]}_lo_a"
text = link.sub(f".SCD({scan_q})", text)
cell = re.search(r"(sg13g2_sdfrbp_1 %s \()([^;]*)(\);)" % re.escape(spare), text)
if not cell or f".SCD({tie})" not in cell.group(2) or ".Q(" in cell.group(2):
    sys.exit(f"{spare} is not a free spare flop in {netlist}")
pins = cell.group(2).replace(f".SCD({tie})", f".SCD({net})")
text = text[:cell.start()] + cell.group(1) + pins + f",\n    .Q({scan_q})" + cell.group(3) + text[cell.end():]
text = re.sub(r"^( wire )", f" wire {scan_q};\n\\1", text, count=1, flags=re.M)
with open(output, "w") as handle:
    handle.write(text)
print(f"chain {chain}: {spare} stitched ahead of the flop on {net}")
