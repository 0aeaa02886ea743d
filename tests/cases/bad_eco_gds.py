#!/usr/bin/env python3
"""Bad ECO GDS for scripts/compare_gds.py, made from a good GDS of the block with the klayout module.

    $PYTHON_EXE tests/cases/bad_eco_gds.py GOOD_GDS BAD_GDS move|topmetal|metal3

move shifts one standard cell by one placement site (0.48 um in x), topmetal adds a rectangle on
TopMetal1 in the top cell. metal3 adds a rectangle on Metal3 in the top cell, a change the
comparison must let through.
"""

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SITE = 0.48
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def drawing(name):
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LAYERS)
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"(\d+)/(\d+)$", entry.findtext("source") or "")
        if entry.findtext("name") == f"{name}.drawing" and match:
            return int(match.group(1)), int(match.group(2))
    sys.exit(f"no {name}.drawing in {path}")


good, bad, mode = sys.argv[1:4]
layout = db.Layout()
layout.read(good)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{len(tops)} top cells in {good}, expected one")
top = tops[0]

if mode == "move":
    # The lowest, leftmost logic cell, so the same one is picked on every run
    cells = [instance for instance in top.each_inst()
             if instance.cell.name.startswith("sg13g2_") and not instance.cell.name.startswith("sg13g2_fill_")]
    if not cells:
        sys.exit(f"no standard cell placed in {top.name}")
    instance = min(cells, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    before = instance.trans
    instance.transform(db.Trans(round(SITE / layout.dbu), 0))
    print(f"{instance.cell.name} moved from {before} to {instance.trans}")
elif mode in ("topmetal", "metal3"):
    layer, datatype = drawing("TopMetal1" if mode == "topmetal" else "Metal3")
    box = top.bbox()
    corner = db.Point(box.left + round(20 / layout.dbu), box.bottom + round(20 / layout.dbu))
    rectangle = db.Box(corner, corner + db.Vector(round(2 / layout.dbu), round(2 / layout.dbu)))
    top.shapes(layout.layer(layer, datatype)).insert(rectangle)
    print(f"rectangle {rectangle} added on {layer}/{datatype} in {top.name}")
else:
    sys.exit(f"unknown mode {mode}")

layout.write(bad)
