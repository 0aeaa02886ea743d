#!/usr/bin/env python3
"""Bad GDS for scripts/check_gds.py, made from a good GDS of the block with the klayout module.

    $PYTHON_EXE tests/cases/bad_gds.py GOOD_GDS BAD_GDS label|top

label drops the text label of rx_dv0, top renames the top cell valance_irt_old.
"""

import sys

import klayout.db as db

good, bad, mode = sys.argv[1:4]
layout = db.Layout()
layout.read(good)
top = layout.cell("valance_irt")
if top is None:
    sys.exit(f"no cell valance_irt in {good}")

if mode == "label":
    dropped = 0
    for index in layout.layer_indexes():
        for shape in list(top.shapes(index).each(db.Shapes.STexts)):
            if shape.text_string == "rx_dv0":
                shape.delete()
                dropped += 1
    if dropped != 1:
        sys.exit(f"{dropped} labels rx_dv0 in {good}, expected one")
    print("label rx_dv0 dropped")
elif mode == "top":
    top.name = "valance_irt_old"
    print("top renamed valance_irt_old")
else:
    sys.exit(f"unknown mode {mode}")

layout.write(bad)
