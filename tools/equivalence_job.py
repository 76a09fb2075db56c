#!/usr/bin/env python3
"""Equivalence job of a layout netlist against the RTL reference."""

import argparse
import os
import re
import shutil
import sys


def without_outputs(text, ports):
    """The netlist with these output ports turned into inner wires."""
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header[1].split(",")]
        if port not in names:
            sys.exit(f"equivalence job: the netlist has no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"equivalence job: no declaration of the output {port}")
    return text


def without_gates(text, cell):
    """The netlist with each instance of clock gate cell in turn replaced by a wire from CLK to GCLK."""
    pattern = re.compile(rf"^\s*{re.escape(cell)}\s+(\S+)\s*\((.*?)\);", re.S | re.M)

    def shorted(match):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match[2]))
        if "CLK" not in pins or "GCLK" not in pins:
            sys.exit(f"equivalence job: {match[1]} has no CLK or GCLK")
        return f"  assign {pins['GCLK'].strip()} = {pins['CLK'].strip()};"

    text, count = pattern.subn(shorted, text)
    if count == 0:
        sys.exit(f"equivalence job: the netlist has no {cell}")
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="working folder; the reference is already in its in/ folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="inner stages of synthesis, as hints")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="inputs held at a value, as NAME=VALUE")
    parser.add_argument("--removed", nargs="*", default=[], help="outputs that only the layout drives")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    parser.add_argument("--shorted", help="clock gate cell whose instances become wires from clock to gated clock")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="let a library clock gate of the netlist stand for an enable of the reference")
    parser.add_argument("libs", nargs="+")
    options = parser.parse_args()

    folder = os.path.realpath(options.folder)
    inputs = os.path.join(folder, "in")
    if not os.path.isfile(os.path.join(inputs, "ref.v")):
        sys.exit("equivalence job: write the reference first")

    # Copy the netlist without the removed outputs
    with open(options.netlist) as source:
        netlist = without_outputs(source.read(), options.removed)
    if options.shorted:
        netlist, count = without_gates(netlist, options.shorted)
        print(f"equivalence job: {count} instances of {options.shorted} replaced by wires")
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(netlist)
    print(f"equivalence job: netlist {options.netlist}, outputs left out: {' '.join(options.removed) or 'none'}")

    # Copy the hints
    hints = []
    if options.stages and os.path.isdir(options.stages):
        shutil.copytree(os.path.realpath(options.stages), os.path.join(inputs, "stages"), dirs_exist_ok=True)
        hints = ["in/stages"]
        print(f"equivalence job: hints from {options.stages}")

    # Let an x of the reference match any value where the findings show one
    golden_x = "free"
    findings = os.path.join(inputs, "ref.findings")
    if os.path.isfile(findings):
        with open(findings) as lines:
            kinds = {line.split()[0] for line in lines if line.strip()}
        if kinds & {"x", "undriven", "full_case", "parallel_case"}:
            golden_x = "dont_care"
            print(f"equivalence job: the reference holds {', '.join(sorted(kinds & {'x', 'undriven', 'full_case', 'parallel_case'}))}, so its x is a don't-care")

    libs = [os.path.realpath(lib) for lib in options.libs]
    held = dict(item.split("=") for item in options.held)
    quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(options.clocks.split())}",
        # Two asynchronous clocks: pulses and crossings are left to the timing and crossing checks
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}",
        f"hints: {quoted(hints)}",
    ]
    if options.gates_as_enables:
        job.append("clock_gates: as_enables")
    job += [
        f"threads: {options.threads}",
        f"budget_wall_s: {options.wall}",
        "report_json: report.json",
        "log_file: job.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")
    print(f"equivalence job: {os.path.join(folder, 'job.yaml')}")


if __name__ == "__main__":
    main()
