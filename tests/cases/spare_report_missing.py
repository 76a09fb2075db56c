#!/usr/bin/env python3
"""Change report of the metal-only stage with one used spare left out, which the spare check must refuse."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spare_report_missing.py CHANGES.txt MISSING.txt")
lines = open(sys.argv[1]).readlines()

# Find the first spare that the report connects
spare = next((words[1] for words in map(str.split, lines)
              if len(words) > 1 and not words[0].startswith("#") and re.fullmatch(r"spare_\d+_\d+_[a-z0-9]+", words[1])), None)
if spare is None:
    sys.exit(f"spare_report_missing.py: no used spare in {sys.argv[1]}")

# Leave out every row of that spare
kept = [line for line in lines if line.split()[1:2] != [spare]]
open(sys.argv[2], "w").writelines(kept)
print(f"spare_report_missing.py: {len(lines) - len(kept)} rows of {spare} left out of {sys.argv[2]}")
