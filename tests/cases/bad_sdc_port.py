#!/usr/bin/env python3
"""Bad case for the SDC check: a copy of the SDC views whose func mode names a port that does not exist.

    tests/cases/bad_sdc_port.py SDC_DIR OUTPUT_DIR

rx_er0 becomes rx_err0 in the receive port list. get_ports only warns about it, and the other
receive ports keep their delays.
"""

import os
import shutil
import sys

source, output = sys.argv[1], sys.argv[2]
os.makedirs(output, exist_ok=True)
for name in ("func.sdc", "shift.sdc", "crossings.sdc"):
    shutil.copy(os.path.join(source, name), output)

path = os.path.join(output, "func.sdc")
with open(path) as handle:
    text = handle.read()
good = "{rxd0[*] rx_dv0 rx_er0}"
if text.count(good) != 1:
    sys.exit(f"no single {good} in {path}")
with open(path, "w") as handle:
    handle.write(text.replace(good, "{rxd0[*] rx_dv0 rx_err0}"))
print(f"{path}: rx_er0 renamed rx_err0")
