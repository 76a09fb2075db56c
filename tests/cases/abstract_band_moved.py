#!/usr/bin/env python3
"""Abstract with one M7 band moved onto the next reserved track, which the abstract check must refuse."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: abstract_band_moved.py ABSTRACT.lef MOVED.lef")
lines = open(sys.argv[1]).read().split("\n")

# Find the M7 bands of the obstruction section
start = next((at for at, line in enumerate(lines) if re.match(r"\s*LAYER M7\b", line) and "DESIGNRULEWIDTH" in line), None)
if start is None:
    sys.exit("abstract_band_moved.py: no M7 obstruction layer")
bands = []
for at in range(start + 1, len(lines)):
    match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", lines[at])
    if not match:
        break
    bands.append((at, match))
if len(bands) < 3:
    sys.exit(f"abstract_band_moved.py: {len(bands)} M7 bands")

# Move the middle band east by the width of the gap beside it
at, band = bands[len(bands) // 2]
gap = float(bands[len(bands) // 2 + 1][1][2]) - float(band[4])
left, right = float(band[2]) + gap, float(band[4]) + gap
lines[at] = f"{band[1]}{left:.3f} {band[3]} {right:.3f} {band[5]}{band[6]}"
open(sys.argv[2], "w").write("\n".join(lines))
print(f"abstract_band_moved.py: M7 band {len(bands) // 2} of {len(bands)} moved from x {band[2]} to {left:.3f} um in {sys.argv[2]}")
