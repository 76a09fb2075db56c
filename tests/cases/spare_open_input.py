#!/usr/bin/env python3
"""Routed DEF with one spare gate input taken off its tie net, which the spare check must refuse."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spare_open_input.py ROUTED.def OPEN.def")
text = open(sys.argv[1]).read()

# Find the first tie net and the first gate input on it
net = re.search(r"^\s*- (spare_\d+_\d+_tie) ", text, re.M)
if not net:
    sys.exit("spare_open_input.py: no spare tie net")
end = text.index(";", net.end())
pin = re.compile(r"\( (spare_\d+_\d+_(?:inv|buf|nand2|nor2|xor2|aoi21|oai21|ao22)\d+) (\w+) \) ?").search(text, net.end(), end)
if not pin:
    sys.exit(f"spare_open_input.py: no spare gate input on {net[1]}")

# Leave that input on no net
text = text[:pin.start()] + text[pin.end():]
open(sys.argv[2], "w").write(text)
print(f"spare_open_input.py: {pin[1]} {pin[2]} taken off {net[1]} in {sys.argv[2]}")
