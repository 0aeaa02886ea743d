#!/usr/bin/env python3
"""Bad case for the netlist check: a copy of a routed netlist whose buffer in front of one output
port is made an inverter.

    tests/cases/invert_port_driver.py NETLIST OUTPUT PORT
"""

import re
import sys

netlist, output, port = sys.argv[1], sys.argv[2], sys.argv[3]
with open(netlist) as handle:
    text = handle.read()

driver = re.compile(r"\bsg13g2_buf_(\d+) (\S+) \((\.A\([^)]*\)),\s*\.X\(%s\)\);" % re.escape(port))
found = driver.findall(text)
if len(found) != 1:
    sys.exit(f"no single buffer drives {port}")
strength, name, data = found[0]
with open(output, "w") as handle:
    handle.write(driver.sub(f"sg13g2_inv_{strength} {name} ({data},\n    .Y({port}));", text))
print(f"{name}: sg13g2_buf_{strength} in front of {port} made sg13g2_inv_{strength}")
