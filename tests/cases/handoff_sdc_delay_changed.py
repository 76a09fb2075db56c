#!/usr/bin/env python3
"""Hand-off SDC with the out_tready budget moved by 1.5 ps, which the port slack comparison must refuse."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: handoff_sdc_delay_changed.py HANDOFF.sdc CHANGED.sdc")
text = open(sys.argv[1]).read()

# Move the -max input delay of out_tready from 560 to 561.5 ps
pattern = re.compile(r"^(set_input_delay .*-max )560(\.0*)?( \[get_ports \{?out_tready\}?\])$", re.MULTILINE)
changed, count = pattern.subn(r"\g<1>561.5\g<3>", text)
if count != 1:
    sys.exit(f"handoff_sdc_delay_changed.py: {count} out_tready -max budgets of 560 ps in {sys.argv[1]}, 1 expected")
open(sys.argv[2], "w").write("# Out_tready budget moved by 1.5 ps\n" + changed)
print(f"handoff_sdc_delay_changed.py: out_tready -max budget moved to 561.5 ps in {sys.argv[2]}")
