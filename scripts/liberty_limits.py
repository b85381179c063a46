#!/usr/bin/env python3
"""Design-rule limits on the pins of the block's Liberty view, from the cells at its ports and the SPEF."""
import argparse
import re
import sys

from view_ports import read_ports

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
UNITS = {"ff": 1e-3, "pf": 1.0, "nf": 1e3}


def read_liberty(paths):
    """The first library's defaults, and each cell pin's direction, capacitance and limits, in pF and ns.

    A pin without a limit of its own takes its library's default.
    """
    first = None
    pins = {}
    for path in paths:
        defaults = {}
        library = []
        stack = []
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        for line in text.split("\n"):
            opens = line.count("{")
            if opens:
                group = GROUP.match(line)
                stack.append(group.groups() if group else ("group", ""))
                stack.extend([("group", "")] * (opens - 1))
                if group and group.group(1) == "pin" and len(stack) >= 2 and stack[-2][0] in ("cell", "bus"):
                    cell = next(name for kind, name in stack if kind == "cell")
                    pins[cell, group.group(2)] = {}
                    library.append(pins[cell, group.group(2)])
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.groups()
                if len(stack) == 1 and key.startswith("default_max_"):
                    defaults.setdefault(key, float(value))
                elif stack[-1][0] == "pin" and key in ("direction", "capacitance", "rise_capacitance",
                                                      "fall_capacitance", "max_capacitance", "max_transition"):
                    cell = next((name for kind, name in stack if kind == "cell"), None)
                    if cell and (cell, stack[-1][1]) in pins:
                        pins[cell, stack[-1][1]][key] = value if key == "direction" else float(value)
            unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
            if unit and float(unit.group(1)) * UNITS[unit.group(2).lower()] != 1.0:
                sys.exit(f"liberty_limits: {path} does not count capacitance in pF")
            del stack[len(stack) - line.count("}"):]
        for key in ("default_max_transition", "default_max_capacitance"):
            if key not in defaults and first is None:
                sys.exit(f"liberty_limits: no {key} in {path}")
            for pin in library:
                if key in defaults:
                    pin.setdefault(key[len("default_"):], defaults[key])
        first = first or defaults
    return first, pins


def read_spef(path, nets):
    """Total capacitance in pF of each named net, wire and coupling, from the SPEF (which carries no pin loads)."""
    scale = None
    names = {}
    totals = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * UNITS[words[2].lower()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    name = words[1].replace("\\", "")
                    if name in nets:
                        names[words[0]] = name
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1].replace("\\", ""))
                if name in nets:
                    totals[name] = float(words[2])
    if scale is None:
        sys.exit(f"liberty_limits: no *C_UNIT in {path}")
    return {name: value * scale for name, value in totals.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="view from write_timing_model")
    parser.add_argument("--ports", required=True, help="port nets written by views_physical.tcl")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM Liberty of the corner")
    parser.add_argument("--spef", required=True, help="sign-off's parasitics of the corner")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    defaults, cell_pins = read_liberty(arguments.liberty)
    _, ports = read_ports(arguments.ports)
    wire = read_spef(arguments.spef, {port["net"] for port in ports.values() if port["net"]})

    # limit of each port
    # An output may carry what its driver allows less the net's own wire and load pins. An input may be as slow
    # as the least tolerant cell pin that it drives, or the library's default where no pin gives a limit.
    limits = {}
    for name, port in ports.items():
        terms = []
        for term in port["terms"]:
            key = (term["master"], term["pin"])
            if key not in cell_pins:
                sys.exit(f"liberty_limits: {term['master']}/{term['pin']} on port {name} is not in the Liberty")
            terms.append((term, cell_pins[key]))
        if port["direction"] == "OUTPUT":
            drivers = [pin for term, pin in terms if pin.get("direction") == "output"]
            if len(drivers) != 1:
                sys.exit(f"liberty_limits: output {name} has {len(drivers)} drivers")
            if port["net"] not in wire:
                sys.exit(f"liberty_limits: output {name} has no net {port['net']} in {arguments.spef}")
            loads = sum(max(pin.get(key, 0.0) for key in ("capacitance", "rise_capacitance", "fall_capacitance"))
                        for term, pin in terms if pin.get("direction") == "input")
            if "max_capacitance" not in drivers[0]:
                sys.exit(f"liberty_limits: the driver of output {name} has no max_capacitance")
            allowed = drivers[0]["max_capacitance"] - wire[port["net"]] - loads
            if allowed <= 0:
                sys.exit(f"liberty_limits: output {name} already exceeds its driver's max_capacitance inside the block")
            limits[name] = ("max_capacitance", allowed)
        elif port["direction"] == "INPUT":
            slews = [pin.get("max_transition", defaults["default_max_transition"])
                     for term, pin in terms if pin.get("direction") == "input"]
            limits[name] = ("max_transition", min(slews, default=defaults["default_max_transition"]))
        else:
            sys.exit(f"liberty_limits: port {name} is {port['direction']}")

    # view with the limits after each pin's direction
    text = open(arguments.model).read()
    written = set()

    def add_limit(match):
        name = match.group(2)
        if name not in limits:
            return match.group(0)
        written.add(name)
        key, value = limits[name]
        return f"{match.group(0)}\n{match.group(3)}{key} : {value:.4f};"

    text = re.sub(r'(pin\("([^"]+)"\)\s*\{\n(\s*)direction\s*:\s*\w+;)', add_limit, text)
    missing = sorted(set(limits) - written)
    if missing:
        sys.exit(f"liberty_limits: {len(missing)} ports are not pins of {arguments.model}, first {missing[0]}")
    with open(arguments.out, "w") as handle:
        handle.write("/* Generated by scripts/liberty_limits.py from OpenROAD's write_timing_model, with the pin"
                     " limits of the cells at the ports and the wire of sign-off's SPEF. */\n")
        handle.write(text)

    outputs = [value for key, value in limits.values() if key == "max_capacitance"]
    inputs = [value for key, value in limits.values() if key == "max_transition"]
    print(f"liberty_limits: {len(outputs)} outputs, max_capacitance {min(outputs):.4f} to {max(outputs):.4f} pF;"
          f" {len(inputs)} inputs, max_transition {min(inputs):.4f} to {max(inputs):.4f} ns")


if __name__ == "__main__":
    main()
