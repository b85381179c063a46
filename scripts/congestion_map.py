#!/usr/bin/env python3
"""Draw a routing congestion map from the global router's guides."""
import argparse
import re
import struct
import sys
import zlib

# layer, direction, track pitch in um
LAYERS = {
    "Metal2": ("V", 0.48),
    "Metal3": ("H", 0.42),
    "Metal4": ("V", 0.48),
    "Metal5": ("H", 0.42),
}


def read_def(path):
    units = die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif "RM_IHPSG13" in line and "FIXED" in line:
                found = re.search(r"-\s+\S+\s+(\S+).*FIXED\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", line)
                if found:
                    macros.append((found.group(1), int(found.group(2)), int(found.group(3)), found.group(4)))
    if units is None or die is None:
        sys.exit("congestion_map: the DEF has no UNITS or DIEAREA line")
    return units, die, macros


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_guides(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in LAYERS:
                boxes.append((*map(int, words[:4]), words[4]))
    if not boxes:
        sys.exit(f"congestion_map: no guides on {', '.join(LAYERS)} in {path}")
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    # blue through green and yellow to red at full use, magenta over it
    if ratio is None:
        return (60, 60, 60)
    if ratio > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 30, 120)), (0.5, (0, 170, 80)), (0.8, (240, 220, 0)), (1.0, (230, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
    parser.add_argument("--adjust", nargs="+", required=True, help="LAYER=RESERVE, as given to the global router")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    arguments = parser.parse_args()

    reserve = {}
    for item in arguments.adjust:
        layer, value = item.split("=")
        reserve[layer] = float(value)
    missing = set(LAYERS) - set(reserve)
    if missing:
        sys.exit(f"congestion_map: no reserve given for {', '.join(sorted(missing))}")

    units, die, macros = read_def(arguments.def_path)
    sizes = read_macro_sizes(arguments.lef)
    boxes = read_guides(arguments.guides)
    gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, _ in boxes)
    columns = -(-(die[2] - die[0]) // gcell)
    rows = -(-(die[3] - die[1]) // gcell)

    # Over a macro only Metal5 is free, since the SRAM views block Metal1 to Metal4. A gcell that a macro
    # covers only in part keeps all its layers.
    blocked = set()
    for name, x, y, orientation in macros:
        if name not in sizes:
            sys.exit(f"congestion_map: no LEF size for macro {name}")
        width, height = sizes[name]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1 = x + round(width * units)
        y1 = y + round(height * units)
        for column in range(-(-(x - die[0]) // gcell), (x1 - die[0]) // gcell):
            for row in range(-(-(y - die[1]) // gcell), (y1 - die[1]) // gcell):
                blocked.add((column, row))

    # A guide that runs over several gcells takes one track in each.
    usage = {"H": {}, "V": {}}
    for x0, y0, x1, y1, layer in boxes:
        direction = LAYERS[layer][0]
        span = (x1 - x0) if direction == "H" else (y1 - y0)
        if span <= gcell:
            continue
        for column in range((x0 - die[0]) // gcell, (x1 - die[0]) // gcell):
            for row in range((y0 - die[1]) // gcell, (y1 - die[1]) // gcell):
                key = (column, row)
                usage[direction][key] = usage[direction].get(key, 0) + 1

    capacity = {}
    for direction in ("H", "V"):
        for layer, (layer_direction, pitch) in LAYERS.items():
            if layer_direction != direction:
                continue
            tracks = gcell / units / pitch * (1.0 - reserve[layer])
            capacity.setdefault(direction, {})[layer] = tracks

    ratios = {}
    worst = []
    for row in range(rows):
        for column in range(columns):
            key = (column, row)
            values = []
            for direction in ("H", "V"):
                layers = capacity[direction]
                total = sum(tracks for layer, tracks in layers.items() if key not in blocked or layer == "Metal5")
                used = usage[direction].get(key, 0)
                if total > 0:
                    values.append(used / total)
                elif used:
                    values.append(float("inf"))
            ratios[key] = max(values) if values else None
            if values:
                worst.append((max(values), column, row))

    pixels = bytearray()
    for row in reversed(range(rows)):
        line = bytearray()
        for column in range(columns):
            line.extend(colour(ratios[(column, row)]) * arguments.scale)
        pixels.extend(bytes(line) * arguments.scale)
    write_png(arguments.png, columns * arguments.scale, rows * arguments.scale, pixels)

    worst.sort(reverse=True)
    bands = [0.5, 0.8, 0.9, 1.0]
    with open(arguments.report, "w") as handle:
        handle.write(f"Guides of {arguments.guides}: {columns} x {rows} gcells of {gcell / units:g} um\n")
        handle.write("Reserve " + ", ".join(f"{layer} {reserve[layer]:g}" for layer in LAYERS) + "\n")
        for band in bands:
            count = sum(1 for ratio, _, _ in worst if ratio > band)
            handle.write(f"gcells over {band:.0%} of their tracks: {count}\n")
        handle.write("fullest gcells (use, x um, y um):\n")
        for ratio, column, row in worst[:10]:
            handle.write(f"  {ratio:.2f} {(die[0] + column * gcell) / units:.1f} {(die[1] + row * gcell) / units:.1f}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
