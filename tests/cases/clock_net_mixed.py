#!/usr/bin/env python3
"""Routed DEF with one register clock pin moved onto the net of a clock gate, which the clock net check must refuse."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import connections, read_def, read_lef  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Pick the clock net of the first clock gate, and the first scan flop on a leaf net
design = read_def(args.def_file)
net_of, _ = connections(design, read_lef(args.lef))
gates = sorted(name for name, (master, *_) in design["components"].items() if master.startswith("ICG"))
flops = sorted(name for name, (master, *_) in design["components"].items() if master.startswith("SDFH"))
if not gates or not flops:
    sys.exit("clock_net_mixed.py: no clock gate or no scan flop")
trunk = net_of[gates[0], "CLK"]
flop = next(name for name in flops if net_of.get((name, "CLK")) not in (None, trunk))

# Take the flop's clock pin off its leaf net and put it on the gate's net
text = open(args.def_file).read()
pin = f" ( {escaped(flop)} CLK )"
if text.count(pin) != 1:
    sys.exit(f"clock_net_mixed.py: {flop} CLK is on {text.count(pin)} nets")
text = text.replace(pin, "")
header = re.compile(rf"^\s*- {re.escape(escaped(trunk))} ", re.M).search(text)
if not header:
    sys.exit(f"clock_net_mixed.py: no net {trunk}")
text = text[:header.end()] + pin.lstrip() + " " + text[header.end():]
open(args.out, "w").write(text)
print(f"clock_net_mixed.py: {flop} CLK moved from {net_of[flop, 'CLK']} to {trunk}, which feeds {gates[0]}, in {args.out}")
