#!/usr/bin/env python3
"""Splice routed nets into a DEF

Takes the wiring of the named nets from a routed DEF and puts it into the base DEF, in
place of those nets' entries. Every other line of the base DEF is kept as it is. The
routed DEF must hold the same cells and the same connections of each named net, and the
new wiring may only use the layers given.
"""

import argparse
import re
import sys


def fail(message):
    print(f"splice: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(lines, name, path):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no {name} section")
    return start, end


def entries(lines, start, end, path):
    """Map each net of a NETS section to the line range of its entry"""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index].strip()
        if not line:
            index += 1
            continue
        if not line.startswith("- "):
            fail(f"{path}:{index + 1}: cannot read the line '{line[:60]}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}:{first + 1}: the entry does not end")
        found[line.split()[1]] = (first, index + 1)
        index += 1
    return found


def connections(text):
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def read_via_layers(tech_lef, lines, path):
    """Layers of every via that the technology or the DEF defines"""
    layers = {}
    try:
        with open(tech_lef) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {tech_lef}: {error.strerror}")
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.S | re.M):
        layers[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    start, end = section(lines, "VIAS", path)
    for line in " ".join(lines[start + 1:end]).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", line)
        if match:
            rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
            rects = re.findall(r"\+\s*RECT\s+(\S+)", match.group(2))
            layers[match.group(1)] = set(rule.groups()) if rule else set(rects)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="DEF that takes the wiring")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring")
    parser.add_argument("--nets", required=True, help="file whose first column names the nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="comma-separated layers that the wiring may use")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="file for the layers of each spliced net")
    args = parser.parse_args()

    base = read_lines(args.base)
    routed = read_lines(args.routed)
    names = [line.split()[0] for line in read_lines(args.nets) if line.strip() and not line.startswith("#")]
    if not names:
        fail(f"{args.nets} names no net")
    allowed = set(args.layers.split(","))

    # Check that the routed DEF has the base DEF's cells and places
    for name in ("COMPONENTS", "PINS"):
        base_start, base_end = section(base, name, args.base)
        routed_start, routed_end = section(routed, name, args.routed)
        if base[base_start:base_end] != routed[routed_start:routed_end]:
            fail(f"the {name} sections of {args.base} and {args.routed} differ")
    print(f"splice: cells and pins of both DEFs agree")

    base_start, base_end = section(base, "NETS", args.base)
    routed_start, routed_end = section(routed, "NETS", args.routed)
    base_nets = entries(base, base_start, base_end, args.base)
    routed_nets = entries(routed, routed_start, routed_end, args.routed)
    via_layers = read_via_layers(args.tech_lef, routed, args.routed)

    # Take each named net's entry from the routed DEF, with the same connections
    replaced = {}
    report = ["# Wiring of each spliced net: layers and vias"]
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in base_nets else escaped
        if key not in base_nets:
            fail(f"net {name} is not in {args.base}")
        if key not in routed_nets:
            fail(f"net {name} is not among the routed nets of {args.routed}")
        old = " ".join(base[slice(*base_nets[key])])
        new_lines = routed[slice(*routed_nets[key])]
        new = " ".join(new_lines)
        if connections(old) != connections(new):
            fail(f"net {name} has other connections in {args.routed}")
        if "+ ROUTED" in old:
            fail(f"net {name} still has wiring in {args.base}")
        wiring = new.split("+ ROUTED", 1)[1] if "+ ROUTED" in new else ""
        layers = set(re.findall(r"(?:^|NEW)\s+(\w+)\s+\(", " " + wiring))
        vias = set(re.findall(r"\)\s+([A-Za-z]\w*)", wiring)) - {"RECT", "NEW", "MASK"}
        unknown = [via for via in vias if via not in via_layers]
        if unknown:
            fail(f"net {name} uses vias that no LEF or DEF defines: {', '.join(sorted(unknown))}")
        used = layers.union(*(via_layers[via] for via in vias))
        if not used <= allowed:
            fail(f"net {name} has wiring on {', '.join(sorted(used - allowed))}, outside {args.layers}")
        replaced[base_nets[key][0]] = (base_nets[key][1], new_lines)
        report.append(f"{name:30} {','.join(sorted(layers)) or '-':16} {','.join(sorted(vias)) or '-'}")
        print(f"splice: {name} on {', '.join(sorted(layers)) or 'no layer'}")

    # Write the base DEF with the new entries
    out = []
    index = 0
    while index < len(base):
        if index in replaced:
            end, new_lines = replaced[index]
            out.extend(new_lines)
            index = end
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print(f"splice: {len(replaced)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
