#!/usr/bin/env python3
"""Fault case: one changed net of the routed scratch DEF gets a wire on M6"""

import re
import sys

source, target, net = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
match = re.search(r"(\n\s*- " + re.escape(net) + r" .*?\+ ROUTED )(M\d) \( (\d+) (\d+) \)", text, re.S)
if not match:
    sys.exit(f"metal fault: no routed entry of {net} in {source}")

# Put an M6 stub at the first point of the net's wiring
x, y = int(match.group(3)), int(match.group(4))
stub = f"M6 ( {x} {y} ) ( {x + 200} * )\n      NEW {match.group(2)} ( {x} {y} )"
text = text[:match.start(2)] + stub + text[match.end(4) + 2:]
with open(target, "w") as handle:
    handle.write(text)
print(f"metal fault: {net} gets an M6 wire at ({x} {y}) in {target}")
