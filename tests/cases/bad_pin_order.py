#!/usr/bin/env python3
"""Bad pin order for make pin-order, make pin-sequence and scripts/check_abstract.tcl: rx_dv0 and rx_er0
swap places.

    tests/cases/bad_pin_order.py GOOD_CSV BAD_CSV
"""

import sys

good, bad = sys.argv[1:3]
with open(good) as handle:
    lines = handle.read().splitlines()

columns = lines[2].split(",")
place = [columns.index(column) for column in ("x_um", "y_um")]
rows = {line.split(",")[0]: index for index, line in enumerate(lines) if not line.startswith("#")}
first, second = (lines[rows[name]].split(",") for name in ("rx_dv0", "rx_er0"))
for column in place:
    first[column], second[column] = second[column], first[column]
lines[rows["rx_dv0"]], lines[rows["rx_er0"]] = ",".join(first), ",".join(second)
with open(bad, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{bad}: rx_dv0 and rx_er0 swapped")
