#!/usr/bin/env python3
"""Bad case for make cell-growth: a routed DEF with one buffer whose name no flow step gives.

    tests/cases/add_spare_buffer.py GOOD_DEF BAD_DEF
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
done = False
with open(good) as source, open(bad, "w") as out:
    for line in source:
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match and not done:
            out.write(f"COMPONENTS {int(match.group(1)) + 1} ;\n")
            out.write("    - spare_buffer_1 sg13g2_buf_1 + PLACED ( 20160 30240 ) N ;\n")
            done = True
            continue
        out.write(line)
if not done:
    sys.exit(f"{good}: no COMPONENTS section")
