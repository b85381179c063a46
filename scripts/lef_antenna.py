#!/usr/bin/env python3
"""Antenna figures for the pins of the block's abstract, from its port nets and the cells' LEF."""
import argparse
import csv
import statistics
import sys

import klayout.db as kdb

from view_ports import read_ports


def read_cell_antennas(paths):
    """Gate and diffusion areas of every cell pin, and the names of the antenna diode cells."""
    gate = {}
    diff = {}
    diodes = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and "ANTENNACELL" in words:
                    diodes.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    table = gate if words[0] == "ANTENNAGATEAREA" else diff
                    table[macro, pin] = max(table.get((macro, pin), 0.0), float(words[1]))
    return gate, diff, diodes


def read_technology(tech_lef):
    """Routing and cut layers from Metal1 up, with each routing layer's width and cumulative antenna ratio."""
    layers = []
    widths = {}
    ratios = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.replace(";", " ;").split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["TYPE"] and words[1] in ("ROUTING", "CUT"):
                if words[1] == "ROUTING" or layers:
                    layers.append((layer, words[1]))
            elif layer and words[:1] == ["WIDTH"] and len(words) == 3:
                widths.setdefault(layer, float(words[1]))
            elif layer and words[:1] == ["ANTENNACUMAREARATIO"]:
                ratios[layer] = float(words[1])
            elif words[:2] == ["END", layer]:
                layer = None
    metals = [name for name, kind in layers if kind == "ROUTING"]
    if not metals or any(name not in ratios for name in metals):
        sys.exit(f"lef_antenna: {tech_lef} gives no ANTENNACUMAREARATIO on some routing layer")
    return layers, widths, min(ratios[name] for name in metals)


class Nodes:
    """Union-find over shapes, joined layer by layer as the layers are made."""

    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def touching(first, second, strict):
    if strict:
        return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def port_antenna(name, port, order, units, gate_areas, diff_areas, diode_cells):
    """Partial areas at the pin and the largest cumulative ratios of the gates, layer by layer.

    A shape counts toward a layer only when the layers up to that one join it to the pin or the gate, as the
    wafer is built, so a wire that only a higher layer ties in is left out of the lower layers' figures.
    """
    index = {name: position for position, (name, _) in enumerate(order)}
    nodes = []
    for layer, box in port["pins"]:
        nodes.append((index[layer], box, "pin", None))
    for layer, box in port["shapes"]:
        nodes.append((index[layer], box, "wire", None))
    for term in port["terms"]:
        for layer, box in term["shapes"]:
            if layer in index:
                nodes.append((index[layer], box, "term", term))

    # joins, each made when its upper layer is
    joins = []
    ranked = sorted(range(len(nodes)), key=lambda node: nodes[node][1][0])
    for position, first in enumerate(ranked):
        for second in ranked[position + 1:]:
            if nodes[second][1][0] > nodes[first][1][2]:
                break
            layers = (nodes[first][0], nodes[second][0])
            if abs(layers[0] - layers[1]) > 1:
                continue
            if touching(nodes[first][1], nodes[second][1], layers[0] != layers[1]):
                joins.append((max(layers), first, second))
    joins.sort()

    gates = [term for term in port["terms"] if (term["master"], term["pin"]) in gate_areas
             and term["direction"] == "INPUT"]
    ratios = {id(term): {"metal": 0.0, "cut": 0.0} for term in gates}
    partial = {}
    largest = {}
    components = Nodes(len(nodes))
    done = 0
    top = max((node[0] for node in nodes), default=-1)
    for step in range(top + 1):
        while done < len(joins) and joins[done][0] <= step:
            components.join(joins[done][1], joins[done][2])
            done += 1
        layer_name, kind = order[step]
        kind = "metal" if kind == "ROUTING" else "cut"
        groups = {}
        for node, (layer, box, role, term) in enumerate(nodes):
            if layer > step:
                continue
            group = groups.setdefault(components.find(node), {"region": kdb.Region(), "gates": set(), "pin": False})
            if layer == step:
                group["region"].insert(kdb.Box(*box))
            if role == "term" and id(term) in ratios:
                group["gates"].add(id(term))
            group["pin"] |= role == "pin"
        for group in groups.values():
            area = group["region"].merged().area() / units ** 2
            if group["pin"] and area:
                partial[layer_name] = (kind, area)
            gate = sum(gate_areas[term["master"], term["pin"]] for term in gates if id(term) in group["gates"])
            for member in group["gates"]:
                ratios[member][kind] += area / gate
        for term in gates:
            value = ratios[id(term)][kind]
            if value:
                largest[layer_name] = (kind, max(largest.get(layer_name, (kind, 0.0))[1], value))

    drivers = [term for term in port["terms"] if (term["master"], term["pin"]) in diff_areas
               and term["master"] not in diode_cells]
    diodes = [term for term in port["terms"] if term["master"] in diode_cells]
    for term in port["terms"]:
        if term not in gates and term not in drivers and term not in diodes:
            sys.exit(f"lef_antenna: {term['master']}/{term['pin']} on port {name} has no antenna area in the cell LEF")
    return {
        "gates": gates,
        "drivers": drivers,
        "diodes": diodes,
        "gate_area": sum(gate_areas[term["master"], term["pin"]] for term in gates),
        "diff_area": sum(diff_areas.get((term["master"], term["pin"]), 0.0) for term in drivers + diodes),
        "partial": partial,
        "largest": largest,
    }


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".") if value else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract from write_abstract_lef")
    parser.add_argument("--ports", required=True, help="port nets written by views_physical.tcl")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="per-pin figures, CSV")
    arguments = parser.parse_args()

    gate_areas, diff_areas, diode_cells = read_cell_antennas(arguments.cell_lef)
    order, widths, ratio = read_technology(arguments.tech_lef)
    units, ports = read_ports(arguments.ports)

    figures = {}
    for name, port in ports.items():
        pin_layers = {layer for layer, _ in port["pins"]}
        if len(pin_layers) != 1:
            sys.exit(f"lef_antenna: port {name} has its pin on {len(pin_layers)} layers")
        figures[name] = port_antenna(name, port, order, units, gate_areas, diff_areas, diode_cells)
        figures[name]["layer"] = pin_layers.pop()
        figures[name]["direction"] = port["direction"]

    # abstract with the figures ahead of each pin's first PORT
    output = ["# Generated by scripts/lef_antenna.py from OpenROAD's write_abstract_lef and the routed database.",
              "# Areas in square microns: the block's own metal and cuts that each layer joins to the pin, the",
              "# gate area of the cell inputs and the diffusion of drivers and diodes on the net, and the largest",
              "# cumulative ratio that the block's own wiring gives a gate on each layer.", ""]
    pin = None
    done = set()
    for line in open(arguments.lef).read().split("\n"):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["PORT"] and pin in figures and pin not in done:
            figure = figures[pin]
            indent = " " * (len(line) - len(line.lstrip()))
            for kind, keyword in (("metal", "ANTENNAPARTIALMETALAREA"), ("cut", "ANTENNAPARTIALCUTAREA")):
                for layer, _ in order:
                    if figure["partial"].get(layer, ("", 0))[0] == kind:
                        output.append(f"{indent}{keyword} {number(figure['partial'][layer][1])} LAYER {layer} ;")
            if figure["diff_area"]:
                output.append(f"{indent}ANTENNADIFFAREA {number(figure['diff_area'])} ;")
            if figure["gate_area"]:
                output.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                output.append(f"{indent}ANTENNAGATEAREA {number(figure['gate_area'])} ;")
                for kind, keyword in (("metal", "ANTENNAMAXAREACAR"), ("cut", "ANTENNAMAXCUTCAR")):
                    for layer, _ in order:
                        if figure["largest"].get(layer, ("", 0))[0] == kind:
                            output.append(f"{indent}{keyword} {number(figure['largest'][layer][1])} LAYER {layer} ;")
            done.add(pin)
        output.append(line)
    missing = sorted(set(figures) - done)
    if missing:
        sys.exit(f"lef_antenna: {len(missing)} ports are not pins of the abstract, first {missing[0]}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))

    # per-pin table
    # chip_metal is the metal that the chip's wire may add to an input before its gates reach the ratio allowed
    # without a diode, on top of the largest cumulative ratio of the block's own wiring. The lengths divide it by
    # the smallest width of Metal2 and of TopMetal1.
    chip_layers = [layer for layer in ("Metal2", "TopMetal1") if layer in widths]
    with open(arguments.table, "w", newline="") as handle:
        handle.write("# Generated by scripts/lef_antenna.py with the antenna figures of the abstract.\n")
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "layer", "gate_area_um2", "gates", "first_cell", "diff_area_um2",
                         "driver", "diodes", "pin_metal_um2", "block_ratio", "chip_metal_um2"]
                        + [f"chip_{layer.lower()}_um" for layer in chip_layers])
        for name, figure in figures.items():
            block_ratio = max((value for kind, value in figure["largest"].values() if kind == "metal"), default=0.0)
            first = figure["gates"][0] if figure["gates"] else None
            driver = figure["drivers"][0] if figure["drivers"] else None
            chip = (ratio - block_ratio) * figure["gate_area"] if figure["gate_area"] else None
            writer.writerow(
                [name, figure["direction"], figure["layer"], number(figure["gate_area"]), len(figure["gates"]),
                 f"{first['instance']} {first['master']}/{first['pin']}" if first else "",
                 number(figure["diff_area"]),
                 f"{driver['instance']} {driver['master']}/{driver['pin']}" if driver else "", len(figure["diodes"]),
                 number(sum(area for kind, area in figure["partial"].values() if kind == "metal")),
                 f"{block_ratio:.1f}", "" if chip is None else number(chip)]
                + ["" if chip is None else f"{max(chip, 0.0) / widths[layer]:.0f}" for layer in chip_layers])

    inputs = sorted(figure["gate_area"] for figure in figures.values()
                    if figure["direction"] == "INPUT" and figure["gate_area"])
    open_inputs = sum(1 for figure in figures.values() if figure["direction"] == "INPUT" and not figure["gate_area"])
    print(f"lef_antenna: {len(figures)} pins, {len(inputs)} inputs with gates and {open_inputs} without, gate area"
          f" {inputs[0]:.4f} to {inputs[-1]:.4f} um2 (median {statistics.median(inputs):.4f}), cumulative ratio"
          f" {ratio:g} without a diode")


if __name__ == "__main__":
    main()
