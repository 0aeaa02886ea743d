#!/usr/bin/env python3
"""Bad case for make cell-growth: a routed DEF with two spare inputs on a rail, the A input of
spare_05_03_nand2_a on VSS and the B input of spare_05_03_xor2 on the tie net of group spare_06_03.

    tests/cases/spare_input_on_rail.py GOOD_DEF BAD_DEF
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
with open(good) as source:
    text = source.read()


def take_pin(text, net, pin):
    """The net's statement without the pin"""
    match = re.search(r"^    - %s \(.*?;$" % re.escape(net), text, re.M | re.S)
    if not match or pin not in match.group(0):
        sys.exit(f"{good}: no pin {pin} on {net}")
    statement = match.group(0).replace(pin + " ", "", 1)
    return text[:match.start()] + statement + text[match.end():]


def give_pin(text, net, pin):
    """The net's statement with the pin ahead of its first connection"""
    head = re.search(r"^    - %s (?=\()" % re.escape(net), text, re.M)
    if not head:
        sys.exit(f"{good}: no net {net}")
    return text[:head.end()] + pin + " " + text[head.end():]


text = take_pin(text, "spare_05_03_lo_b", "( spare_05_03_nand2_a A )")
text = give_pin(text, "VSS", "( spare_05_03_nand2_a A )")
text = take_pin(text, "spare_05_03_hi_b", "( spare_05_03_xor2 B )")
text = give_pin(text, "spare_06_03_hi_b", "( spare_05_03_xor2 B )")
with open(bad, "w") as out:
    out.write(text)
