#!/usr/bin/env python3
"""Summary of a KLayout antenna report: gates over each rule, their worst ratios, and the cells and nets they are on."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


def read_report(path):
    """Each category's limit, and each item's category, polygon and ratios."""
    root = ElementTree.parse(path).getroot()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        limit = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?$", description.strip())
        if name:
            limits[name.strip("'")] = float(limit.group(1)) if limit else None
    items = []
    for item in root.iter("item"):
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon:", "box:")):
                points = [float(number) for number in re.findall(r"-?[\d.]+", text.split(":", 1)[1])]
                polygon = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        items.append({"rule": item.findtext("category").strip("'"), "box": polygon, "values": values})
    return limits, items


def cumulative(rule, values):
    """The ratio that a rule checks: the sum over the layers up to its own."""
    layer = rule.split("_", 1)[1] if "_" in rule else None
    for names, ratios in ((METALS, METAL_RATIOS), (VIAS, VIA_RATIOS)):
        if layer in names:
            return sum(values.get(ratio, 0.0) for ratio in ratios[:names.index(layer) + 1])
    return None


def read_cells(paths):
    """Size and Metal1 input pin rectangles of each cell."""
    cells = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = cells.setdefault(words[1], {"size": (0.0, 0.0), "inputs": {}})
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                elif macro is not None and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    macro["inputs"][pin] = []
                elif macro is not None and pin in macro["inputs"] and words[0] == "RECT":
                    macro["inputs"][pin].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path, cells, points):
    """The placed cell under each point, the input pin nearest to it, and the net on that pin."""
    units = 1000
    found = {}
    wanted = {}
    in_nets = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif not in_nets:
                match = COMPONENT.match(line)
                if not match or match.group(2) not in cells or not cells[match.group(2)]["inputs"]:
                    continue
                name, master, x, y, orientation = match.groups()
                width, height = cells[master]["size"]
                left, bottom = int(x) / units, int(y) / units
                for point in points:
                    if point in found:
                        continue
                    if left <= point[0] <= left + width and bottom <= point[1] <= bottom + height:
                        local = ORIENTATIONS.get(orientation, ORIENTATIONS["N"])(point[0] - left, point[1] - bottom,
                                                                                 width, height)
                        pin = min(cells[master]["inputs"], key=lambda pin: min(
                            max(rect[0] - local[0], local[0] - rect[2], 0.0) for rect in cells[master]["inputs"][pin]))
                        found[point] = {"instance": name, "master": master, "pin": pin, "net": None}
                        wanted.setdefault((name, pin), []).append(point)
            else:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    for point in wanted.get((instance, pin), []):
                        found[point]["net"] = net
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="lyrdb of the antenna deck")
    parser.add_argument("--def", dest="def_path", help="DEF of the layout, to name cells and nets")
    parser.add_argument("--cell-lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    limits, items = read_report(arguments.report)
    if not limits:
        sys.exit(f"antenna_summary: {arguments.report} has no rule categories")

    # rules
    lines = [f"Strict antenna check: {len(items)} items over {sum(1 for limit in limits)} rules", "",
             f"{'rule':18} {'gates':>6} {'worst':>9} {'limit':>9}"]
    gates = {}
    for rule in limits:
        hits = [item for item in items if item["rule"] == rule]
        ratios = [cumulative(rule, item["values"]) for item in hits]
        ratios = [ratio for ratio in ratios if ratio is not None]
        limit = "" if limits[rule] is None else f"{limits[rule]:g}"
        lines.append(f"{rule:18} {len(hits):6} {max(ratios):9.1f} {limit:>9}" if ratios
                     else f"{rule:18} {len(hits):6} {'':>9} {limit:>9}")
        for item in hits:
            if item["box"]:
                gates.setdefault(item["box"], []).append(item)

    # gates
    if gates:
        points = {box: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in gates}
        cells = read_cells(arguments.cell_lef) if arguments.cell_lef else {}
        places = read_def(arguments.def_path, cells, set(points.values())) if arguments.def_path and cells else {}
        instances = {place["instance"] for place in places.values()}
        lines += ["", f"{len(gates)} gates in {len(instances)} cells; the pin is the cell's input nearest to the gate,"
                  " and its net the gate's",
                  f"{'x':>9} {'y':>9} {'worst':>7}  rules  cell, pin and net"]
        for box, hits in sorted(gates.items()):
            worst = max(cumulative(item["rule"], item["values"]) or 0.0 for item in hits)
            place = places.get(points[box])
            where = f"{place['instance']} ({place['master']}) {place['pin']}, net {place['net']}" if place else ""
            lines.append(f"{points[box][0]:9.2f} {points[box][1]:9.2f} {worst:7.1f}  {len(hits):5}  {where}")
            layers = ", ".join(f"{name} {hits[0]['values'][name]:.1f}" for name in METAL_RATIOS + VIA_RATIOS
                               if hits[0]["values"].get(name))
            lines.append(f"{'':37}{layers}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
