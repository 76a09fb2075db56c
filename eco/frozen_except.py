#!/usr/bin/env python3
"""Frozen except list from the ECO report"""

import argparse
import sys
import tomllib

BEGIN = "# begin except list"
END = "# end except list"
PER_LINE = 8


def removed_cells(report):
    with open(report) as file:
        names = [line.split()[1] for line in file if line.startswith("removed ")]
    if not names:
        sys.exit(f"except list: {report} lists no removed cell")
    return names


def split_config(path):
    with open(path) as file:
        lines = file.read().split("\n")
    if lines.count(BEGIN) != 1 or lines.count(END) != 1 or lines.index(BEGIN) > lines.index(END):
        sys.exit(f"except list: {path} needs one '{BEGIN}' line and one '{END}' line after it")
    begin = lines.index(BEGIN) + 1
    end = lines.index(END)
    return lines[:begin], lines[begin:end], lines[end:]


def listed_names(block):
    return tomllib.loads("\n".join(block)).get("except", [])


def except_block(names):
    block = ["except = ["]
    for first in range(0, len(names), PER_LINE):
        block.append("    " + " ".join(f'"{name}",' for name in names[first:first + PER_LINE]))
    block.append("]")
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the ECO stage's rounding_cells.txt")
    parser.add_argument("--config", required=True, help="sign-off configuration with the marked list")
    parser.add_argument("--out", required=True, help="configuration to write, the same file to update it")
    parser.add_argument("--check", action="store_true", help="fail when the list in --config differs")
    args = parser.parse_args()

    # Read the removed cells and the marked list
    names = removed_cells(args.report)
    head, block, tail = split_config(args.config)
    committed = listed_names(block)
    print(f"except list: {len(names)} removed cells in {args.report}, {len(committed)} names in {args.config}")

    # Write the configuration with the list from the report
    with open(args.out, "w") as file:
        file.write("\n".join(head + except_block(names) + tail))
    print(f"except list: wrote {args.out}")
    if not args.check:
        return

    # Compare the lists by name, then by order and layout
    missing = [name for name in names if name not in committed]
    extra = [name for name in committed if name not in names]
    for name in missing:
        print(f"except list: {name} is removed by the ECO but not listed")
    for name in extra:
        print(f"except list: {name} is listed but not removed by the ECO")
    if not missing and not extra and block != except_block(names):
        print("except list: same names, but the order or layout differs from the one written")
    if block != except_block(names):
        sys.exit(f"ECO EXCEPT CHECK FAIL: {args.config} differs from {args.out}")
    print("ECO EXCEPT CHECK PASS: the except list matches the ECO report")


if __name__ == "__main__":
    main()
