#!/usr/bin/env python3
"""Spare-cell fabric from site surveys of one or more layouts (eco/spares/survey.tcl).

Cluster centres come from the units' registers: seeds where control and output logic sits, then the register
farthest from every cluster until the count is reached. Each cluster's cells go on the free sites nearest its
centre that are free in every survey, outside the macro halos, the channels at the SRAM pins and the sites next
to cells with little setup slack, so that one metal change serves both databases.
"""

import argparse
import math
import sys

# cluster contents: role, master, inputs (all tied low by the cluster's tie cells)
CLUSTER = [
    ("flop", "sg13g2_sdfrbpq_1", ["D", "SCD", "SCE", "CLK", "RESET_B"]),
    ("mux2", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("delay", "sg13g2_dlygate4sd3_1", ["A"]),
    ("and2", "sg13g2_and2_1", ["A", "B"]),
    ("or2", "sg13g2_or2_1", ["A", "B"]),
    ("a21oi", "sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("o21ai", "sg13g2_o21ai_1", ["A1", "A2", "B1"]),
    ("buf", "sg13g2_buf_2", ["A"]),
    ("nand2_0", "sg13g2_nand2_1", ["A", "B"]),
    ("nand2_1", "sg13g2_nand2_1", ["A", "B"]),
    ("nor2_0", "sg13g2_nor2_1", ["A", "B"]),
    ("nor2_1", "sg13g2_nor2_1", ["A", "B"]),
    ("inv0", "sg13g2_inv_1", ["A"]),
    ("inv1", "sg13g2_inv_1", ["A"]),
    ("diode0", "sg13g2_antennanp", ["A"]),
    ("diode1", "sg13g2_antennanp", ["A"]),
]
TIE_MASTER = "sg13g2_tielo"
# Liberty's fanout limit
TIE_FANOUT = 8
WIDTHS = {
    "sg13g2_sdfrbpq_1": 16.8, "sg13g2_mux2_1": 4.8, "sg13g2_dlygate4sd3_1": 4.32, "sg13g2_and2_1": 2.4,
    "sg13g2_or2_1": 2.4, "sg13g2_a21oi_1": 2.4, "sg13g2_o21ai_1": 2.4, "sg13g2_buf_2": 2.4,
    "sg13g2_nand2_1": 1.92, "sg13g2_nor2_1": 1.92, "sg13g2_inv_1": 1.44, "sg13g2_antennanp": 1.44,
    "sg13g2_tielo": 1.92,
}

# Seeds: units whose control and output logic a later change is most likely to touch, with the cluster count of
# each. The register groups of a unit's control leave out its wide data registers.
SEEDS = [
    ("csr", 3, lambda name: name.startswith("u_csr.")),
    ("def_tx", 2, lambda name: name.startswith("u_def_tx.") and not name.startswith("u_def_tx.fifo")),
    ("def_tx output", 1, lambda name: name.startswith("u_def_tx.fifo")),
    ("pix_rx", 2, lambda name: name.startswith("u_pix_rx.")),
    ("ref_rx", 1, lambda name: name.startswith("u_ref_rx.")),
    ("labeler control", 2, lambda name: name.startswith("u_labeler.") and not any(
        name.startswith("u_labeler." + data) for data in
        ("slot_blob", "previous_labels", "current_labels", "skid_beat", "row_marks", "last_marks", "above_marks",
         "blob_write_data"))),
    ("tracker", 1, lambda name: name.startswith("u_tracker.")),
    ("argmin", 1, lambda name: name.startswith("u_argmin.")),
]


def read_survey(path):
    survey = {"rows": [], "insts": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                survey["die"] = [int(value) for value in fields[1:5]]
                survey["dbu"] = int(fields[5])
            elif fields[0] == "row":
                survey["rows"].append((fields[1], *[int(value) for value in fields[2:7]], fields[7]))
            elif fields[0] == "inst":
                name, master, kind = fields[1:4]
                box = tuple(int(value) for value in fields[4:8])
                survey["insts"][name] = (master, kind, box, fields[8], float(fields[9]), float(fields[10]))
            else:
                sys.exit(f"fabric: unparsed survey line in {path}: {line.strip()}")
    for key in ("die", "rows", "insts"):
        if not survey.get(key):
            sys.exit(f"fabric: no {key} in {path}")
    return survey


def kit_pin_edges(lef_files):
    """The edge on which each SRAM has its signal pins, in the macro's own frame (all on one edge)."""
    edges = {}
    for path in lef_files:
        macro = None
        pin = None
        low = high = 0
        size_y = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    size_y = float(words[3])
                elif words[:1] == ["PIN"]:
                    pin = None if words[1].endswith("!") else words[1]
                elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                    pin = None
                elif words[:1] == ["RECT"] and pin and size_y:
                    y0, y1 = float(words[2]), float(words[4])
                    if y1 <= 1.0:
                        low += 1
                    elif y0 >= size_y - 1.0:
                        high += 1
        if macro is None or low + high == 0:
            sys.exit(f"fabric: no pins found in {path}")
        edges[macro] = "bottom" if low > high else "top"
    return edges


class Sites:
    """Free sites of the rows, as sets of site indices per row (by its lower edge)."""

    def __init__(self, survey):
        self.site = None
        self.rows = {}
        for name, x0, y0, x1, y1, site, orient in survey["rows"]:
            self.site = site
            self.height = y1 - y0
            self.rows.setdefault(y0, {"orient": orient, "x0": None, "free": set()})
            row = self.rows[y0]
            row["free"].update(range(x0 // site, x1 // site))
        for master, kind, box, *_ in survey["insts"].values():
            if kind == "fill":
                continue
            self.block(box)

    def block(self, box):
        x0, y0, x1, y1 = box
        for row_y, row in self.rows.items():
            if row_y < y1 and row_y + self.height > y0:
                row["free"].difference_update(range(x0 // self.site, -(-x1 // self.site)))

    def intersect(self, other):
        for row_y, row in self.rows.items():
            row["free"] &= other.rows.get(row_y, {"free": set()})["free"]


def nearest_free(sites, target, width, dbu, limit=640):
    """The run of free sites nearest a point, searched in growing squares so that the first hit within the
    square's half-size is the nearest."""
    site = sites.site
    height = sites.height
    for radius_um in [radius for radius in (5, 10, 20, 40, 80, 160, 320, 640) if radius <= limit]:
        radius = radius_um * dbu
        best = None
        for row_y, row in sites.rows.items():
            dy = abs(row_y + height / 2 - target[1])
            if dy > radius:
                continue
            free = row["free"]
            first = max(0, int((target[0] - radius) // site) - width)
            last = int((target[0] + radius) // site)
            for start in range(first, last + 1):
                if start in free and all(column in free for column in range(start + 1, start + width)):
                    cost = abs(start * site + width * site / 2 - target[0]) + dy
                    if best is None or cost < best[0]:
                        best = (cost, row_y, start)
        if best is not None and best[0] <= radius:
            return best
    return None


def grow(box, dx, dy):
    return (int(box[0] - dx), int(box[1] - dy), int(box[2] + dx), int(box[3] + dy))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--survey", nargs="+", required=True, help="site surveys, one for each layout that the list serves")
    parser.add_argument("--origin", required=True, help="the layouts surveyed, for the list's header")
    parser.add_argument("--sram-lef", nargs="+", required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--halo", type=float, required=True, help="keep-out around each macro, um")
    parser.add_argument("--pin-channel", type=float, required=True, help="depth kept free in front of SRAM pins, um")
    parser.add_argument("--slack", type=float, required=True, help="setup slack below which neighbours are kept clear, ns")
    parser.add_argument("--clearance", type=float, required=True, help="distance kept from such cells, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    surveys = [read_survey(path) for path in args.survey]
    dbu = surveys[0]["dbu"]
    edges = kit_pin_edges(args.sram_lef)

    # free in every survey
    sites = Sites(surveys[0])
    for survey in surveys[1:]:
        sites.intersect(Sites(survey))
    free_before = sum(len(row["free"]) for row in sites.rows.values())

    # keep-outs: macro halos, SRAM pin channels, neighbours of cells with little slack
    keepouts = []
    for survey in surveys:
        for name, (master, kind, box, orient, setup, hold) in survey["insts"].items():
            if kind == "macro":
                keepouts.append(grow(box, args.halo * dbu, args.halo * dbu))
                bottom = (edges[master] == "bottom") == (orient in ("R0", "MY"))
                depth = int(args.pin_channel * dbu)
                halo = int(args.halo * dbu)
                keepouts.append((box[0] - halo, box[1] - depth, box[2] + halo, box[1]) if bottom else
                                (box[0] - halo, box[3], box[2] + halo, box[3] + depth))
            elif kind == "cell" and setup < args.slack:
                keepouts.append(grow(box, args.clearance * dbu, args.clearance * dbu))
    for box in keepouts:
        sites.block(box)
    free_after = sum(len(row["free"]) for row in sites.rows.values())

    # registers (every surveyed layout has the same)
    registers = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                 for name, (master, kind, box, *_) in surveys[0]["insts"].items() if master.startswith("sg13g2_sdf")}

    # seeds by a small k-means over each group's registers
    centres = []
    for label, count, member in SEEDS:
        points = [point for name, point in registers.items() if member(name)]
        if len(points) < count:
            sys.exit(f"fabric: {label} has {len(points)} registers for {count} clusters")
        points.sort()
        means = [points[(2 * index + 1) * len(points) // (2 * count)] for index in range(count)]
        for _ in range(20):
            groups = [[] for _ in means]
            for point in points:
                nearest = min(range(len(means)), key=lambda index: abs(point[0] - means[index][0]) + abs(point[1] - means[index][1]))
                groups[nearest].append(point)
            means = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group)) if group else mean
                     for group, mean in zip(groups, means)]
        centres += [(label, mean) for mean in means]

    # cells of each cluster on the nearest free sites, widest first, the flop at the centre
    site = sites.site
    height = sites.height
    cells = []
    flops = []

    def place(label, centre):
        index = len(flops)
        contents = [(role, master) for role, master, _ in CLUSTER]
        inputs = sum(len(pins) for _, _, pins in CLUSTER)
        contents += [(f"tie{number}", TIE_MASTER) for number in range(-(-inputs // TIE_FANOUT))]
        anchor = None
        for role, master in sorted(contents, key=lambda item: -WIDTHS[item[1]]):
            width = round(WIDTHS[master] * dbu) // site
            best = nearest_free(sites, anchor or centre, width, dbu)
            if best is None:
                sys.exit(f"fabric: no room for {role} of cluster {index}")
            _, row_y, start = best
            sites.rows[row_y]["free"].difference_update(range(start, start + width))
            x = start * site
            if anchor is None:
                anchor = (x + width * site / 2, row_y + height / 2)
            cells.append((index, label, role, master, x, row_y, sites.rows[row_y]["orient"]))
        flops.append(anchor)

    def distance(point):
        return min(abs(point[0] - flop[0]) + abs(point[1] - flop[1]) for flop in flops)

    for label, centre in centres:
        place(label, centre)

    # The rest go where they most lower the sum of fourth powers of the distances from the registers to their
    # nearest spare flop, among points on a grid that have room for a flop. The power weighs far registers most
    # without letting the few in the ring's channel, which no cluster may enter, draw every cluster (as the
    # farthest register alone did). Registers are taken on a 20 um grid.
    points = sorted({(round(x / (20 * dbu)) * 20 * dbu, round(y / (20 * dbu)) * 20 * dbu)
                     for x, y in registers.values()})
    nearest = [distance(point) for point in points]
    flop_width = round(WIDTHS[CLUSTER[0][1]] * dbu) // site
    die = surveys[0]["die"]
    candidates = []
    for x in range(die[0], die[2], 40 * dbu):
        for y in range(die[1], die[3], 40 * dbu):
            best = nearest_free(sites, (x, y), flop_width, dbu, limit=10)
            if best is not None:
                candidates.append((best[2] * site + flop_width * site / 2, best[1] + height / 2))
    while len(flops) < args.clusters:
        def score(candidate):
            reach = [min(old, abs(point[0] - candidate[0]) + abs(point[1] - candidate[1]))
                     for point, old in zip(points, nearest)]
            return sum((value / dbu) ** 4 for value in reach)
        centre = min(candidates, key=score)
        centres.append(("coverage", centre))
        place("coverage", centre)
        nearest = [min(old, abs(point[0] - flops[-1][0]) + abs(point[1] - flops[-1][1]))
                   for point, old in zip(points, nearest)]

    # report
    spread = {}
    for index, label, role, master, x, y, orient in cells:
        flop = next(cell for cell in cells if cell[0] == index and cell[2] == "flop")
        reach = (abs(x - flop[4]) + abs(y - flop[5])) / dbu
        spread[index] = max(spread.get(index, 0), reach)
    worst_flop = max(distance(point) for point in registers.values()) / dbu
    with open(args.out, "w") as out:
        out.write(f"# Spare clusters of {args.origin}, generated by eco/spares/fabric.py from the site surveys\n")
        out.write(f"# {len(centres)} clusters, {len(cells)} cells; free sites in every survey {free_before}, "
                  f"outside keep-outs {free_after}\n")
        out.write(f"# farthest register from a spare flop {worst_flop:.0f} um\n")
        out.write("# cluster\tseed\tname\tmaster\tx\ty\torient\n")
        for index, label, role, master, x, y, orient in cells:
            out.write(f"{index:02d}\t{label}\tspare_c{index:02d}_{role}\t{master}\t{x}\t{y}\t{orient}\n")
    for index, (label, (cx, cy)) in enumerate(centres):
        print(f"cluster {index:02d} {label:16s} centre ({cx / dbu:7.1f}, {cy / dbu:7.1f}) um, cells within "
              f"{spread[index]:.1f} um of its flop")
    reach = sorted(distance(point) / dbu for point in registers.values())
    print(f"{len(cells)} cells in {len(centres)} clusters; register to nearest spare flop: median "
          f"{reach[len(reach) // 2]:.0f} um, 90% {reach[len(reach) * 9 // 10]:.0f} um, farthest {reach[-1]:.0f} um")


if __name__ == "__main__":
    main()
