#!/usr/bin/env python3
"""Routed DEF in which an INV and a NOR2 spare of one group clear a register's next state, which the spare table
must list as the only used spares."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_table import Layout  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--group", default="spare_0_10", help="spare group whose INV and NOR2 are taken")
args = parser.parse_args()


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_centre(layout, instance, pin):
    """Centre of a pin's first shape, in DEF units."""
    master, x, y, orientation = layout.components[instance]
    width, height, _, shapes = layout.masters[master][:4]
    x0, y0, x1, y1 = shapes[pin][0]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    if orientation in ("FN", "S"):
        px = width - px
    if orientation in ("FS", "S"):
        py = height - py
    return round(x + px * layout.dbu), round(y + py * layout.dbu)


def wiring(start, end):
    """M2 across and M3 up or down between two M1 pins, with their vias."""
    (x1, y1), (x2, y2) = start, end
    return (f"\n      + ROUTED M2 ( {x1} {y1} ) ( {x2} * )\n      NEW M3 ( {x2} {y1} ) ( * {y2} )"
            f"\n      NEW M1 ( {x1} {y1} ) VIA12\n      NEW M2 ( {x2} {y1} ) VIA23"
            f"\n      NEW M2 ( {x2} {y2} ) VIA23\n      NEW M1 ( {x2} {y2} ) VIA12")


print(f"spare_used_pair.py: reading {args.def_file}")
layout = Layout(args.def_file, args.lef)
inverter, gate, tie = f"{args.group}_inv0", f"{args.group}_nor20", f"{args.group}_tie"
if inverter not in layout.spares or gate not in layout.spares:
    sys.exit(f"spare_used_pair.py: no {inverter} or {gate}")

# Take the two registers nearest the NOR2 whose D nets come from logic
centre = layout.centre(gate)
registers = []
for name, (master, x, *_) in layout.components.items():
    net = layout.net_of.get((name, "D"))
    driver = layout.driver_of.get(net, (None,))[0]
    if (x is not None and name not in layout.spares and layout.role(name) in ("scan flop", "register")
            and driver not in (None, "PIN") and driver not in layout.spares):
        registers.append((math.dist(centre, layout.centre(name)), name, net))
registers.sort()
register, state = registers[0][1:]
enable = next(net for _, name, net in registers[1:] if net != state)

# Move the register's old next state to the INV, and clear it with a second register's D net through the NOR2
text = open(args.def_file).read()
nets_at = text.index("\nNETS ")


def move(pin, old, new):
    global text
    token = f" ( {escaped(pin[0])} {pin[1]} )"
    header = re.compile(rf"^\s*- {re.escape(escaped(old))} ", re.M).search(text, nets_at)
    end = text.index(";", header.end())
    if text.count(token, header.start(), end) != 1:
        sys.exit(f"spare_used_pair.py: {pin[0]} {pin[1]} is not on {old}")
    at = text.index(token, header.start(), end)
    text = text[:at] + text[at + len(token):]
    if new:
        header = re.compile(rf"^\s*- {re.escape(escaped(new))} ", re.M).search(text, nets_at)
        text = text[:header.end()] + token.lstrip() + " " + text[header.end():]


move((inverter, "A"), tie, state)
move((gate, "A"), tie, None)
move((gate, "B"), tie, enable)
move((register, "D"), state, None)

# Add the two new nets with their wiring
added = [(f"{args.group}_case_inv", [(inverter, "Y"), (gate, "A")]),
         (f"{args.group}_case_nor", [(gate, "Y"), (register, "D")])]
statements = ""
for name, pins in added:
    connections = " ".join(f"( {escaped(instance)} {pin} )" for instance, pin in pins)
    route = wiring(*(pin_centre(layout, instance, pin) for instance, pin in pins))
    statements += f"    - {name} {connections} + USE SIGNAL{route} ;\n"
count = re.compile(r"^NETS (\d+) ;", re.M).search(text)
text = text[:count.start()] + f"NETS {int(count[1]) + len(added)} ;" + text[count.end():]
end = text.index("\nEND NETS") + 1
text = text[:end] + statements + text[end:]
open(args.out, "w").write(text)
with open(args.out + ".used", "w") as listing:
    listing.write(f"{inverter}\n{gate}\n")
print(f"spare_used_pair.py: {register} D now takes NOR2({inverter} of {state}, {enable}), "
      f"nets {', '.join(name for name, _ in added)} added, in {args.out}")
