#!/usr/bin/env python3
"""Bad case for the scan check: a copy of a routed netlist with the first link of one chain tied low.

    tests/cases/cut_scan_chain.py NETLIST OUTPUT CHAIN
"""

import re
import sys

netlist, output, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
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
with open(output, "w") as handle:
    handle.write(link.sub(".SCD(1'b0)", text))
print(f"chain {chain}: scan data input on {net} tied low")
