#!/usr/bin/env python3
"""Check that every signal pin of the block's views carries its antenna figures and its design-rule limit."""
import argparse
import os
import re
import sys


def read_netlist(path):
    """The top module's ports with their directions, and those that no cell or assignment uses."""
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", text, flags=re.M)
    body = body[body.index(";") + 1:]
    used = set(re.findall(r"([A-Za-z_][\w$]*\s*\[\d+\])", body))
    used = {re.sub(r"\s+", "", name) for name in used} | set(re.findall(r"[A-Za-z_][\w$]*", body))
    return ports, {name for name in ports if name not in used}


def read_lef_pins(path):
    pins = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "keywords": set()})
            elif pin is not None and words[:1] == ["END"] and len(words) == 2 and words[1] in pins:
                pin = None
            elif pin is not None and words[:1] == ["DIRECTION"]:
                pin["direction"] = words[1]
            elif pin is not None and words[:1] == ["USE"]:
                pin["use"] = words[1]
            elif pin is not None and words and words[0].startswith("ANTENNA"):
                pin["keywords"].add(words[0])
    return pins


def read_liberty_pins(path):
    pins = {}
    pin = None
    with open(path) as handle:
        for line in handle:
            group = re.match(r'\s*(pin|pg_pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
            if group:
                pin = pins.setdefault(group.group(2), {"kind": group.group(1), "attributes": {}}) \
                    if group.group(1) == "pin" else None
                continue
            attribute = re.match(r"\s*(direction|max_transition|max_capacitance)\s*:\s*([^;]+);", line)
            if pin is not None and attribute:
                pin["attributes"][attribute.group(1)] = attribute.group(2).strip()
            if re.match(r"\s*timing\s*\(", line):
                pin = None
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    ports, unused = read_netlist(arguments.netlist)
    if not ports:
        sys.exit(f"check_views: no ports in {arguments.netlist}")
    errors = []

    # antenna figures
    lef = os.path.basename(arguments.lef)
    pins = read_lef_pins(arguments.lef)
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            errors.append(f"{lef}: port {name} has no pin")
            continue
        if "ANTENNAPARTIALMETALAREA" not in pin["keywords"]:
            errors.append(f"{lef}: {direction} {name} has no ANTENNAPARTIALMETALAREA")
        if direction == "input" and name not in unused and "ANTENNAGATEAREA" not in pin["keywords"]:
            errors.append(f"{lef}: input {name} has no ANTENNAGATEAREA")
        if direction == "output" and "ANTENNADIFFAREA" not in pin["keywords"]:
            errors.append(f"{lef}: output {name} has no ANTENNADIFFAREA")
    extra = sorted(name for name, pin in pins.items() if pin["use"] == "SIGNAL" and name not in ports)
    if extra:
        errors.append(f"{lef}: {len(extra)} signal pins are no ports of the netlist, first {extra[0]}")

    # design-rule limits
    for path in arguments.liberty:
        view = os.path.basename(path)
        pins = read_liberty_pins(path)
        for name, direction in sorted(ports.items()):
            pin = pins.get(name)
            if pin is None:
                errors.append(f"{view}: port {name} has no pin")
                continue
            limit = {"input": "max_transition", "output": "max_capacitance"}.get(direction)
            if limit is None:
                errors.append(f"{view}: port {name} is {direction}, and no limit is defined for it")
            elif limit not in pin["attributes"]:
                errors.append(f"{view}: {direction} {name} has no {limit}")
            elif float(pin["attributes"][limit]) <= 0:
                errors.append(f"{view}: {direction} {name} has {limit} {pin['attributes'][limit]}")

    if errors:
        print("\n".join(f"check_views: {error}" for error in errors))
        sys.exit(f"check_views: {len(errors)} figures or limits missing")
    print(f"check_views: {len(ports)} pins ({len(unused)} unused inside the block) carry their antenna figures in"
          f" {lef} and their limits in {len(arguments.liberty)} Liberty views")


if __name__ == "__main__":
    main()
