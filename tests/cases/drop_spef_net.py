#!/usr/bin/env python3
"""Bad case for the SPEF check: a copy of a SPEF without the D_NET of one net.

    tests/cases/drop_spef_net.py SPEF OUTPUT NET
"""

import re
import sys

spef, output, wanted = sys.argv[1], sys.argv[2], sys.argv[3]
with open(spef) as handle:
    text = handle.read()

# The net may be written through the name map
mapped = re.search(r"^(\*\d+) %s$" % re.escape(wanted), text, re.M)
key = mapped.group(1) if mapped else wanted
section = re.compile(r"^\*D_NET %s .*?^\*END\n\n?" % re.escape(key), re.M | re.S)
if len(section.findall(text)) != 1:
    sys.exit(f"no single D_NET for {wanted}")
with open(output, "w") as handle:
    handle.write(section.sub("", text))
print(f"D_NET {wanted} ({key}) removed")
