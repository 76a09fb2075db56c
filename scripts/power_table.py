#!/usr/bin/env python3
"""Macro port access rates and power by group and by memory, from whole sign-off runs."""

import argparse
import json
import os
import re
import sys

PORTS = {
    "fakeram_256x128": [("clk", "ce_in")],
    "fakeram7_64x28": [("clk", "ce_in")],
    "fakeregfile_64x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
    "fakeregfile_32x46": [("wclk", "wen_in"), ("rclk", "ren_in")],
    "fakeregfile_128x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
}
GROUPS = ["macro", "clock", "sequential", "combinational", "leakage"]


def fail(message):
    print(f"power table: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    activity_path = os.path.join(folder, "activity", "activity.tcl")
    instances_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, activity_path, instances_path):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    with open(report_path) as file:
        figures = json.load(file)["figures"]
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    # The file ends with the loop that applies the table, which is read as a whole block
    with open(activity_path) as file:
        text = file.read()
    table_part, loop = text.split("\nforeach ", 1) if "\nforeach " in text else (text, "")
    if loop and "set_power_pin_activity" not in loop:
        fail(f"unread lines after the table in {activity_path}")
    for line in table_part.splitlines():
        match = pattern.match(line.strip())
        if not match:
            fail(f"unread activity line in {activity_path}: {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    instances = {}
    with open(instances_path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected columns in {instances_path}: {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            instances[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:6]])
    return figures, activity, instances


def clock_rate(pin, figures):
    # The slot buffer's read port is on fab_clk, every other macro clock pin on core_clk
    name = "fab_clk" if pin.startswith("u_egress") and pin.endswith(".rclk") else "core_clk"
    return name, 1.0 / figures[f"period_{name}_ns"] * 1e9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off output folder of the earlier release")
    parser.add_argument("--after", required=True, help="sign-off output folder of the later release")
    parser.add_argument("--names", nargs=2, default=["before", "after"], help="column names of the two runs")
    parser.add_argument("--out", required=True, help="table written as reStructuredText")
    args = parser.parse_args()

    runs = [read_run(args.before), read_run(args.after)]
    lines = [f".. Written by scripts/power_table.py from the whole sign-off runs {args.names[0]} and {args.names[1]}", ""]

    # Access rate of each macro port: the enable's share of cycles, and the clock pin's pulses
    macros = sorted(name for name, row in runs[1][2].items() if row[0] in PORTS)
    if not macros:
        fail("no macro in the later run's power table")
    print(f"power table: {len(macros)} macros")
    rows = []
    for macro in macros:
        cell = runs[1][2][macro][0]
        for clock_pin, enable_pin in PORTS[cell]:
            row = [f"{macro}.{clock_pin}"]
            for figures, activity, _ in runs:
                clock = activity.get(f"{macro}.{clock_pin}")
                enable = activity.get(f"{macro}.{enable_pin}")
                if clock is None or enable is None:
                    fail(f"no activity for {macro}.{clock_pin} or {enable_pin}")
                domain, frequency = clock_rate(f"{macro}.{clock_pin}", figures)
                row += [f"{100 * enable[1]:.1f}", f"{100 * clock[0] / (2 * frequency):.1f}"]
            rows.append(row)
    lines += table(["clock pin", f"enable high % ({args.names[0]})", f"clock pulses % ({args.names[0]})",
                    f"enable high % ({args.names[1]})", f"clock pulses % ({args.names[1]})"], rows)

    # Power by group, in mW
    rows = []
    for group in GROUPS + ["total"]:
        key = "power_mw" if group == "total" else f"{group}_power_mw"
        values = [figures.get(key) for figures, _, _ in runs]
        if None in values:
            fail(f"figure {key} is missing")
        rows.append([group, f"{values[0]:.2f}", f"{values[1]:.2f}", f"{values[1] - values[0]:+.2f}"])
    lines += [""] + table(["group", f"{args.names[0]} mW", f"{args.names[1]} mW", "change mW"], rows)

    # Power of each memory, in mW
    rows = []
    sums = [0.0, 0.0]
    for macro in macros:
        values = []
        for index, (_, _, instances) in enumerate(runs):
            if macro not in instances:
                fail(f"{macro} is missing from a power table")
            values.append(instances[macro][4])
            sums[index] += instances[macro][4]
        rows.append([macro, f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[1] - values[0]:+.3f}"])
    rows.append(["all memories", f"{sums[0]:.3f}", f"{sums[1]:.3f}", f"{sums[1] - sums[0]:+.3f}"])
    lines += [""] + table(["memory", f"{args.names[0]} mW", f"{args.names[1]} mW", "change mW"], rows)

    # Power of the clock gates of the later run, by what they gate
    gates = {"memory": [0, 0.0], "lane": [0, 0.0], "register": [0, 0.0]}
    memory_gate = re.compile(r"\.u_(write_gate|read_gate|clock_gate)\.g_strong\.u_cell$")
    for name, (cell, internal, switching, leakage, total) in runs[1][2].items():
        if cell.startswith("ICG"):
            kind = "memory" if memory_gate.search(name) else "lane" if ".u_lane.u_clock_gate." in name else "register"
            gates[kind][0] += 1
            gates[kind][1] += total
    rows = [[kind, str(count), f"{power:.3f}"] for kind, (count, power) in gates.items()]
    lines += [""] + table(["clock gates", "count", f"{args.names[1]} mW"], rows)

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"power table: written to {args.out}")
    print(f"power table: total {runs[0][0]['power_mw']:.2f} mW ({args.names[0]}) and "
          f"{runs[1][0]['power_mw']:.2f} mW ({args.names[1]})")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return text + [rule]


if __name__ == "__main__":
    main()
