#!/usr/bin/env python3
"""Cell count and area of a synthesized netlist, with and without buffers and tie cells."""
import re
import sys
import time
from collections import Counter


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def netlist_masters(path):
    masters = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
            if match:
                masters[match.group(1)] += 1
    return masters


def main():
    netlist, liberty = sys.argv[1], sys.argv[2]
    areas = liberty_areas(liberty)
    masters = netlist_masters(netlist)
    if not masters:
        sys.exit(f"no cells found in {netlist}")

    cells = {name: count for name, count in masters.items() if name.startswith("sg13g2_")}
    missing = [name for name in cells if name not in areas]
    if missing:
        sys.exit(f"no Liberty area for {', '.join(sorted(missing))}")

    def totals(names):
        return sum(cells[n] for n in names), sum(cells[n] * areas[n] for n in names)

    buffers_and_ties = [n for n in cells if re.match(r"sg13g2_(buf|tiehi|tielo)", n)]
    logic = [n for n in cells if n not in buffers_and_ties]
    flops = sum(count for name, count in cells.items() if re.match(r"sg13g2_s?df", name))
    macros = sum(count for name, count in masters.items() if name.startswith("RM_"))
    all_count, all_area = totals(cells)
    logic_count, logic_area = totals(logic)

    print(f"{time.strftime('%Y-%m-%d %H:%M')} {netlist}")
    print(f"  cells {all_count} area {all_area:.0f} um2 (with buffers and ties)")
    print(f"  cells {logic_count} area {logic_area:.0f} um2 (without buffers and ties)")
    print(f"  flops {flops} macros {macros}")


if __name__ == "__main__":
    main()
