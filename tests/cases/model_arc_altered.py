#!/usr/bin/env python3
"""Timing model with the setup of in_valid to core_clk made 5 ps longer, which the model comparison must refuse."""

import re
import sys

PIN = "in_valid"
CLOCK = "core_clk"
SHIFT_PS = 5.0

if len(sys.argv) != 3:
    sys.exit("usage: model_arc_altered.py MODEL.lib ALTERED.lib")
text = open(sys.argv[1]).read()


def group_end(start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"model_arc_altered.py: unclosed group at {start}")


# Find the setup group of the pin against the clock
pin = re.search(r'pin\("%s"\)\s*\{' % re.escape(PIN), text)
if not pin:
    sys.exit(f"model_arc_altered.py: no pin {PIN} in {sys.argv[1]}")
pin_end = group_end(pin.start())
arc = None
for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
    start = pin.start() + timing.start()
    end = group_end(start)
    group = text[start:end]
    if f'related_pin : "{CLOCK}";' in group and "timing_type : setup_rising;" in group:
        arc = (start, end)
        break
if not arc:
    sys.exit(f"model_arc_altered.py: no setup arc from {CLOCK} at {PIN}")

# Add the shift to every table value of that group
start, end = arc
count = 0


def shifted(values):
    global count
    numbers = [float(number) + SHIFT_PS for number in values.group(1).split(",")]
    count += len(numbers)
    return '"' + ",".join(f"{number:.2f}" for number in numbers) + '"'


body = re.sub(r'"([-0-9.e,]+)"', shifted, text[start:end])
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
print(f"model_arc_altered.py: {count} values of the {PIN} setup arc from {CLOCK} made {SHIFT_PS:g} ps longer in {sys.argv[2]}")
