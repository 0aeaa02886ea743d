#!/usr/bin/env python3
"""Bad case for the routed equivalence check: a copy of a routed netlist whose host_irq buffer is an inverter.

    tests/cases/invert_host_irq.py NETLIST OUTPUT
"""

import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
with open(netlist) as handle:
    text = handle.read()

# The buffer that drives the port, kept at its drive strength
driver = re.compile(r"^ sg13g2_buf_(\d+) (\S+) (\([^;]*?\.X\(host_irq\)\));", re.M)
found = driver.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} buffers drive host_irq, expected one")
strength, name, pins = found[0]
text = driver.sub(lambda match: f" sg13g2_inv_{strength} {name} {pins.replace('.X(host_irq)', '.Y(host_irq)')};", text)

with open(output, "w") as handle:
    handle.write(text)
print(f"host_irq: buffer {name} made sg13g2_inv_{strength}")
