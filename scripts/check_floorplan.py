#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

MICRONS = 1000

# Macros: instance, master, edge, x in core coordinates, orientation, side the signal pins face
MACROS = [
    ("u_ref_ring.u_even_low.macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", "north", 60.0, "N", "south"),
    ("u_ref_ring.u_even_high.macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", "north", 770.0, "N", "south"),
    ("u_ref_ring.u_odd_low.macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", "ring", 60.0, "FS", "north"),
    ("u_ref_ring.u_odd_high.macro", "RM_IHPSG13_2P_512x32_c2_bm_bist", "ring", 770.0, "FS", "north"),
    ("u_live_buf.u_bank0.macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "south", 240.0, "FS", "north"),
    ("u_live_buf.u_bank1.macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", "south", 1050.0, "FS", "north"),
    ("u_blob_table.u_word_a.macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", "east", None, "N", "south"),
    ("u_blob_table.u_word_b.macro", "RM_IHPSG13_2P_256x32_c2_bm_bist", "east", None, "FS", "north"),
]
RING_CHANNEL = 100.0
BLOB_CHANNEL = 80.0
BLOB_BOTTOM = 420.0
BLOB_TOP = 775.0

# Ports: name patterns, edge, span along the edge in core coordinates (None for a share of the edge)
PORTS = [
    (r"clk|rst_n|ctl_rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south", (0.0, 240.0)),
    (r"s_pix_\w+(\[\d+\])?", "west", ("lower", None)),
    (r"s_ref_\w+(\[\d+\])?", "north", (1460.0, 1800.0)),
    (r"m_def_\w+(\[\d+\])?", "north", (1850.0, 2250.0)),
    (r"s_csr_\w+(\[\d+\])?|ctl_phase", "south", ("east", None)),
]
PIN_LAYERS = {"Metal2", "Metal3"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pin_sides = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            width, height = float(size.group(1)), float(size.group(2))
            sizes[macro] = (width, height)
            heights = []
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT ([\d.\s-]+);", pin_body):
                    _, y1, _, y2 = map(float, rect.split())
                    heights.append((y1 + y2) / 2)
            if heights:
                pin_sides[macro] = "bottom" if max(heights) < height / 2 else "top" if min(heights) > height / 2 else "both"
    return sizes, pin_sides


def statements(text):
    statement = []
    for token in text.split():
        if token == ";":
            yield statement
            statement = []
        elif token.endswith(";") and not token.startswith("("):
            statement.append(token[:-1])
            yield statement
            statement = []
        else:
            statement.append(token)


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, _ = map(int, match.groups())
            self.rows.append((x, y, x + count_x * step_x, y))
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        for section, body in re.findall(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
            for statement in statements(body):
                if not statement or statement[0] != "-":
                    continue
                getattr(self, "_" + section.lower())(statement)

    def _components(self, statement):
        name, master = unescape(statement[1]), statement[2]
        entry = {"master": master, "status": None}
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "COVER"):
                entry["status"] = token
                entry["x"], entry["y"] = int(statement[index + 2]), int(statement[index + 3])
                entry["orient"] = statement[index + 5]
        self.components[name] = entry

    def _pins(self, statement):
        name = unescape(statement[1])
        entry = {"use": "SIGNAL", "ports": []}
        layer = None
        shape = None
        for index, token in enumerate(statement):
            if token == "USE":
                entry["use"] = statement[index + 1]
            elif token == "LAYER":
                layer = statement[index + 1]
                shape = tuple(int(statement[index + offset]) for offset in (3, 4, 7, 8))
            elif token in ("PLACED", "FIXED", "COVER") and layer:
                x, y = int(statement[index + 2]), int(statement[index + 3])
                entry["ports"].append((layer, x + shape[0], y + shape[1], x + shape[2], y + shape[3]))
        self.pins[name] = entry

    def _blockages(self, statement):
        if "PLACEMENT" in statement and "RECT" in statement:
            index = statement.index("RECT")
            self.blockages.append(tuple(int(statement[index + offset]) for offset in (2, 3, 6, 7)))

    def _specialnets(self, statement):
        for index, token in enumerate(statement):
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(statement):
                self.special_layers.add(statement[index + 1])

    def _nets(self, statement):
        name = unescape(statement[1])
        connections = []
        for index, token in enumerate(statement):
            if token == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                connections.append((unescape(statement[index + 1]), statement[index + 2]))
        self.nets[name] = connections


def core_box(design):
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows) + 3780)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_box(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + round(width * MICRONS), entry["y"] + round(height * MICRONS))


def pin_facing(orient, lef_side):
    flipped = orient in ("FS", "S")
    if lef_side == "bottom":
        return "north" if flipped else "south"
    if lef_side == "top":
        return "south" if flipped else "north"
    return "both"


def find_instance(design, suffix):
    pattern = re.compile(r"(^|[./])" + r"[./]".join(re.escape(part) for part in suffix.split(".")) + "$")
    found = [name for name in design.components if pattern.search(name)]
    return found


def check_outline(design, settings, failures):
    die = design.die
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    core_width, core_height = (float(value) for value in settings["ELAENIA_CORE_SIZE"].split())
    width = round((core_width + 2 * 21 * 0.48) * MICRONS)
    height = round((core_height + 2 * 3 * 3.78) * MICRONS)
    failures.check(die[2] - die[0] == width and die[3] - die[1] == height,
                   f"outline {(die[2] - die[0]) / MICRONS:.2f} x {(die[3] - die[1]) / MICRONS:.2f} um, "
                   f"not {width / MICRONS:.2f} x {height / MICRONS:.2f} um")
    return ratio


def check_utilization(design, settings, sizes, failures):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / MICRONS ** 2
    used = 0.0
    for name, entry in design.components.items():
        if entry["master"] not in sizes:
            failures.check(False, f"no LEF size for {entry['master']} ({name})")
            continue
        width, height = sizes[entry["master"]]
        used += width * height
    utilization = 100.0 * used / core_area
    ceiling = float(settings["CORE_UTILIZATION_MAX"])
    failures.check(utilization <= ceiling, f"utilization at floorplan {utilization:.1f}%, over {ceiling:.0f}%")
    return utilization


def check_macros(design, settings, sizes, pin_sides, failures):
    core = core_box(design)
    halo = round(float(settings["FLOORPLAN_MACRO_HALO"]) * MICRONS)
    boxes = {}
    for suffix, master, edge, x, orient, facing in MACROS:
        names = find_instance(design, suffix)
        if not failures.check(len(names) == 1, f"macro {suffix}: {len(names)} instances"):
            continue
        entry = design.components[names[0]]
        if not failures.check(entry["master"] == master, f"macro {suffix} is a {entry['master']}, not {master}"):
            continue
        box = macro_box(entry, sizes)
        boxes[suffix] = box
        failures.check(entry["status"] == "FIXED", f"macro {suffix} is not fixed")
        failures.check(box[0] % 5 == 0 and box[1] % 5 == 0, f"macro {suffix} is off the manufacturing grid")
        failures.check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
                       f"macro {suffix} leaves the core")
        failures.check(entry["orient"] == orient, f"macro {suffix} is {entry['orient']}, not {orient}")
        actual = pin_facing(entry["orient"], pin_sides[master])
        failures.check(actual == facing, f"macro {suffix} faces its pins {actual}, not {facing}")
        if x is not None:
            failures.check(abs(box[0] - core[0] - x * MICRONS) <= 10, f"macro {suffix} at core x {(box[0] - core[0]) / MICRONS}, not {x}")
        flush = {"north": box[3] == core[3], "south": box[1] == core[1], "east": box[2] == core[2], "ring": True}
        failures.check(flush[edge], f"macro {suffix} is not flush with the {edge} edge")

        expected = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                    min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        covered = any(b[0] <= expected[0] and b[1] <= expected[1] and b[2] >= expected[2] and b[3] >= expected[3]
                      for b in design.blockages)
        failures.check(covered, f"macro {suffix} has no placement blockage over its halo")
        for row in design.rows:
            row_box = (row[0], row[1], row[2], row[1] + 3780)
            failures.check(not overlap(row_box, expected), f"a row at y {row[1] / MICRONS} runs into the halo of {suffix}")

    names = [entry[0] for entry in MACROS]
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if first in boxes and second in boxes:
                failures.check(not overlap(boxes[first], boxes[second]), f"macros {first} and {second} overlap")
    ring = [boxes.get(name) for name in names[:4]]
    if all(ring):
        for even, odd in ((ring[0], ring[2]), (ring[1], ring[3])):
            failures.check(abs(even[1] - odd[3] - RING_CHANNEL * MICRONS) <= 10, "ring channel is not 100 um")
    if names[6] in boxes and names[7] in boxes:
        upper, lower = boxes[names[6]], boxes[names[7]]
        failures.check(abs(upper[1] - lower[3] - BLOB_CHANNEL * MICRONS) <= 10, "blob channel is not 80 um")
        failures.check(abs(lower[1] - core[1] - BLOB_BOTTOM * MICRONS) <= 10 and
                       abs(upper[3] - core[1] - BLOB_TOP * MICRONS) <= 2000, "blob pair is not at y 420 to 775")

    minimum = float(settings["FLOORPLAN_MIN_ROW"]) * MICRONS
    for row in design.rows:
        failures.check(row[2] - row[0] >= minimum, f"row at {row[0] / MICRONS} {row[1] / MICRONS} is only {(row[2] - row[0]) / MICRONS} um long")
    return boxes


def check_cells_clear(design, settings, sizes, boxes, failures):
    halo = round(float(settings["FLOORPLAN_MACRO_HALO"]) * MICRONS)
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = 0
    for name, entry in design.components.items():
        if entry["master"].startswith("RM_") or "x" not in entry:
            continue
        width, height = sizes[entry["master"]]
        box = (entry["x"], entry["y"], entry["x"] + round(width * MICRONS), entry["y"] + round(height * MICRONS))
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders += 1
    failures.check(intruders == 0, f"{intruders} cells inside a macro halo")
    unplaced = [name for name, entry in design.components.items() if entry["status"] is None]
    failures.check(not unplaced, f"{len(unplaced)} cells unplaced, such as {unplaced[:3]}")


def check_pins(design, boxes, failures):
    core = core_box(design)
    die = design.die
    width, height = (core[2] - core[0]) / MICRONS, (core[3] - core[1]) / MICRONS
    sides = {}
    for name, entry in design.pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if not failures.check(len(entry["ports"]) == 1, f"pin {name} has {len(entry['ports'])} shapes"):
            continue
        layer, x1, y1, x2, y2 = entry["ports"][0]
        failures.check(layer in PIN_LAYERS, f"pin {name} is on {layer}")
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        edge = ("west" if x1 <= die[0] else "east" if x2 >= die[2] else
                "south" if y1 <= die[1] else "north" if y2 >= die[3] else "inside")
        position = ((x - core[0]) if edge in ("south", "north") else (y - core[1])) / MICRONS
        sides[name] = (edge, position)

    for pattern, edge, span in PORTS:
        names = [name for name in sides if re.fullmatch(pattern, name)]
        failures.check(names, f"no pins match {pattern}")
        for name in names:
            actual, position = sides[name]
            if not failures.check(actual == edge, f"pin {name} is on the {actual} edge, not {edge}"):
                continue
            first, last = span
            if first == "lower":
                first, last = 0.0, height / 2
            elif first == "east":
                first, last = width / 2, width
            failures.check(first <= position <= last, f"pin {name} at {position:.1f} um, outside {first:.0f} to {last:.0f}")
    claimed = [name for name in sides if any(re.fullmatch(pattern, name) for pattern, _, _ in PORTS)]
    failures.check(len(claimed) == len(sides), f"pins outside the port table: {sorted(set(sides) - set(claimed))[:5]}")
    failures.check(all(edge != "east" for edge, _ in sides.values()), "pins on the east edge")

    for name, (edge, position) in sides.items():
        coordinate = core[0] + position * MICRONS if edge in ("south", "north") else core[1] + position * MICRONS
        for macro, box in boxes.items():
            along = (box[0], box[2]) if edge in ("south", "north") else (box[1], box[3])
            at_edge = {"south": box[1] == core[1], "north": box[3] == core[3], "west": box[0] == core[0],
                       "east": box[2] == core[2]}.get(edge, False)
            failures.check(not (at_edge and along[0] <= coordinate <= along[1]), f"pin {name} lies over {macro}")


def check_scan(design, settings, failures):
    chains = int(settings["SCAN_CHAINS"])
    pin_net = defaultdict(dict)
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_net[component][pin] = net
    net_of_port = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                net_of_port[pin] = net
    flops = {name for name, entry in design.components.items() if entry["master"].startswith("sg13g2_sdf")}
    plain = [name for name, entry in design.components.items() if re.match(r"sg13g2_df|sg13g2_dl[hl]", entry["master"])]
    failures.check(not plain, f"{len(plain)} flops without a scan twin, such as {plain[:3]}")

    def reachable(net):
        found, visited, stack = [], set(), [net]
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in design.nets.get(current, []):
                if component == "PIN":
                    found.append(("port", pin))
                elif pin == "SCD" and component in flops:
                    found.append(("flop", component))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", design.components[component]["master"]):
                    output = pin_net[component].get("X")
                    if output:
                        stack.append(output)
        return found

    lengths = []
    on_chain = set()
    for chain in range(chains):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if not failures.check(start in net_of_port and end in net_of_port, f"chain {chain}: no {start} or {end} net"):
            continue
        net, length, last = net_of_port[start], 0, None
        while True:
            targets = [target for target in reachable(net) if target != ("port", start)]
            flops_next = [name for kind, name in targets if kind == "flop"]
            ports_next = [name for kind, name in targets if kind == "port" and name.startswith("scan_")]
            if ports_next and not flops_next:
                failures.check(ports_next == [end], f"chain {chain} ends at {ports_next}, not {end}")
                break
            if not failures.check(len(flops_next) == 1, f"chain {chain} forks or stops after {length} flops at {last}"):
                break
            last = flops_next[0]
            if not failures.check(last not in on_chain, f"chain {chain} loops at {last}"):
                break
            on_chain.add(last)
            length += 1
            net = pin_net[last].get("Q")
            if not failures.check(net is not None, f"chain {chain}: {last} has no Q net"):
                break
        lengths.append(length)
        failures.check(not (last and "first_stage" in last), f"chain {chain} ends on a synchronizer's first stage ({last})")
    failures.check(len(lengths) == chains, f"{len(lengths)} chains traced, not {chains}")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= 1, f"chains unbalanced: {lengths}")
    missing = flops - on_chain
    failures.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    return lengths


def check_clock_gates(design, failures):
    gates = {name for name, entry in design.components.items() if entry["master"].startswith("sg13g2_slgcp")}
    failures.check(gates, "no clock gates")
    pin_net = defaultdict(dict)
    port_net = None
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_net[component][pin] = net
            if component == "PIN" and pin == "test_mode":
                port_net = net
    if not failures.check(port_net, "no test_mode net"):
        return 0
    reached, visited, stack = set(), set(), [port_net]
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for component, pin in design.nets.get(net, []):
            if component in gates and pin == "SCE":
                reached.add(component)
            elif component != "PIN" and pin == "A" and re.match(r"sg13g2_buf", design.components[component]["master"]):
                stack.append(pin_net[component].get("X"))
    missing = sorted(gates - reached)
    failures.check(not missing, f"{len(missing)} clock gates without test_mode on their test enable, such as {missing[:3]}")
    return len(gates)


def check_layers(design, settings, failures):
    failures.check(settings.get("MIN_ROUTING_LAYER") == "Metal2", "signal routing does not start at Metal2")
    failures.check(settings.get("MAX_ROUTING_LAYER") == "Metal5", "signal routing is not capped at Metal5")
    for name, entry in design.pins.items():
        if entry["use"] in ("POWER", "GROUND"):
            layers = {port[0] for port in entry["ports"]}
            failures.check(layers == {SUPPLY_PIN_LAYER}, f"supply pin {name} on {sorted(layers)}")
    failures.check(any(entry["use"] in ("POWER", "GROUND") for entry in design.pins.values()), "no supply pins")
    failures.check("TopMetal2" not in design.special_layers, "supply shapes on TopMetal2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="flow settings (ORFS config.mk)")
    parser.add_argument("--settings", action="append", default=[], help="settings that override the config")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    arguments = parser.parse_args()

    settings = read_settings([arguments.config] + arguments.settings)
    flow_home, pdk_root = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        sys.exit("FAIL: FLOW_HOME and PDK_ROOT must be set")
    lefs = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    lefs += [f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{master}.lef" for master in {entry[1] for entry in MACROS}]
    sizes, pin_sides = read_lef_sizes(lefs)

    failures = Failures()
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    for design in (floorplan, placed):
        failures.check(design.units == MICRONS, f"DEF units {design.units}, not {MICRONS}")

    ratio = check_outline(placed, settings, failures)
    utilization = check_utilization(floorplan, settings, sizes, failures)
    boxes = check_macros(placed, settings, sizes, pin_sides, failures)
    check_cells_clear(placed, settings, sizes, boxes, failures)
    check_pins(placed, boxes, failures)
    lengths = check_scan(placed, settings, failures)
    gates = check_clock_gates(placed, failures)
    check_layers(placed, settings, failures)

    print(f"outline {ratio:.3f}:1, utilization at floorplan {utilization:.1f}%, "
          f"{len(boxes)} macros, {len(placed.pins)} pins, scan chains {lengths}, {gates} clock gates")
    if failures.items:
        for item in failures.items[:40]:
            print(f"FAIL: {item}")
        print(f"check_floorplan: {len(failures.items)} failed")
        sys.exit(1)
    print("check_floorplan: every floorplan and scan target met")


if __name__ == "__main__":
    main()
