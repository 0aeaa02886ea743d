#!/usr/bin/env python3
"""Bad case for the floorplan check: a placed or routed DEF without one spare group, its cells and
tie nets taken out.

    tests/cases/remove_spare_group.py GOOD_DEF BAD_DEF PREFIX
"""
import re
import sys

good, bad, prefix = sys.argv[1], sys.argv[2], sys.argv[3]
cell = re.compile(r"^    - %s_\w+ " % re.escape(prefix))
tie_net = re.compile(r"^    - %s_(lo|hi)_[ab] " % re.escape(prefix))
pin = re.compile(r"\( %s_\w+ \S+ \) ?" % re.escape(prefix))

lines = open(good).read().splitlines(keepends=True)
kept = []
section = None
skipping = False
removed = {"COMPONENTS": 0, "NETS": 0}
for line in lines:
    words = line.split()
    if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
        section = words[0]
    elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
        section = None
    if skipping:
        skipping = not line.rstrip().endswith(";")
        continue
    if section == "COMPONENTS" and cell.match(line):
        removed["COMPONENTS"] += 1
        skipping = not line.rstrip().endswith(";")
        continue
    if section == "NETS" and tie_net.match(line):
        removed["NETS"] += 1
        skipping = not line.rstrip().endswith(";")
        continue
    # Supply pins that the DEF lists one by one
    kept.append(pin.sub("", line))

if removed != {"COMPONENTS": 17, "NETS": 4}:
    sys.exit(f"{good}: group {prefix} not found whole ({removed})")
text = "".join(kept)
for section, count in removed.items():
    text = re.sub(r"^%s (\d+) ;" % section, lambda match: f"{section} {int(match[1]) - count} ;", text, count=1, flags=re.M)
with open(bad, "w") as out:
    out.write(text)
print(f"group {prefix}: 17 cells and 4 tie nets taken out")
