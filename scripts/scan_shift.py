#!/usr/bin/env python3
"""Scan shift simulation through every chain of the scan-inserted netlist."""
import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SYNCHRONIZER_FIRST_STAGES = ("u_clk_rst.u_core_reset_sync.first_stage", "u_clk_rst.u_control_reset_sync.first_stage")
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")
CONSTANTS = ("1'b0", "1'b1", "1'h0", "1'h1")


def read_directions(paths):
    directions = {}
    cell = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = re.sub(r"\[\d+\]$", "", match.group(1))
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].split()[0]
    return re.sub(r"\s+", "", name)


def split_connections(body):
    """Pairs of pin and connection text from '.A(x), .B({y, z})'."""
    pairs = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pairs
        open_paren = body.index("(", start)
        pin = body[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            character = body[index]
            if character == "\\":
                while not body[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pairs.append((pin, body[open_paren + 1:index].strip()))
        position = index + 1


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.directions = directions
        self.top = re.search(r"\bmodule\s+(\w+)", text).group(1)
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        for statement in self._statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                for name in match.group(4).split(","):
                    self.ports[unescape(name)] = (match.group(1), width)
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[unescape(left)] = unescape(right)
            elif keyword in directions:
                match = re.match(r"([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"unparsed instance: {statement[:120]}")
                name = unescape(match.group(2))
                pins = {}
                for pin, connection in split_connections(match.group(3)):
                    if connection.startswith("{") or not connection:
                        continue
                    pins[pin] = unescape(connection)
                    if directions[keyword].get(pin) == "output":
                        self.drivers[pins[pin]] = (name, pin)
                self.instances[name] = (keyword, pins)
            elif keyword not in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
                raise SystemExit(f"unparsed statement: {statement[:120]}")

    @staticmethod
    def _statements(text):
        text = text.replace("endmodule", ";endmodule;")
        statement = []
        index = 0
        while index < len(text):
            character = text[index]
            if character == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                statement.append(text[index:end + 1])
                index = end + 1
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)
            index += 1

    def clock_tie(self, name):
        """The net that ties a flop's clock, None for a clock driven by logic, or "open"."""
        cell, pins = self.instances[name]
        if "CLK" not in pins:
            return "open"
        net = self.resolve(pins["CLK"])
        if net in CONSTANTS:
            return net
        if net in self.drivers:
            driver_cell = self.instances[self.drivers[net][0]][0]
            if "input" not in self.directions[driver_cell].values():
                return net
        return None

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def scan_flops(self):
        return [name for name, (cell, pins) in self.instances.items() if "SCD" in pins]


def trace_chain(netlist, chain):
    """Flops from scan_out[chain] back to scan_in[chain], the output inversion, and any fault."""
    flops = []
    inverted = False
    net = netlist.resolve(f"scan_out[{chain}]")
    for _ in range(10 * len(netlist.instances) + 10):
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return flops, inverted, None
        if net in CONSTANTS:
            return flops, inverted, f"tied to {net} at {flops[-1] + ' (SCD)' if flops else 'the output'}"
        if net in netlist.ports:
            return flops, inverted, f"reaches port {net}"
        if net not in netlist.drivers:
            return flops, inverted, f"net {net} has no driver"
        name, pin = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if "SCD" in pins and pin in ("Q", "Q_N"):
            if name in flops:
                return flops, inverted, f"loops at {name}"
            flops.append(name)
            inverted ^= pin == "Q_N"
            next_net = pins["SCD"]
        elif BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell):
            inverted ^= bool(INVERTER_CELLS.match(cell))
            next_net = pins.get("A")
        else:
            return flops, inverted, f"passes through {name} ({cell})"
        if next_net is None:
            return flops, inverted, f"{name} has an open input"
        net = netlist.resolve(next_net)
    return flops, inverted, "does not end"


def flop_signal(netlist, name):
    """The register a flop holds, from its Q net, since synthesis renames many flops."""
    cell, pins = netlist.instances[name]
    return pins.get("Q", pins.get("Q_N", name))


def cell_models(liberty, clock_gates, out_dir):
    models = os.path.join(out_dir, "cells.v")
    if not os.path.exists(models) or os.path.getmtime(models) < os.path.getmtime(liberty):
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
                       check=True)
    return [models, clock_gates]


def sram_models(netlist, sram_dir):
    macros = sorted({cell for cell, pins in netlist.instances.values() if cell.startswith("RM_IHPSG13_")})
    files = []
    for core in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"):
        if any(macro.startswith(core[:13]) for macro in macros):
            files.append(os.path.join(sram_dir, core))
    files += [os.path.join(sram_dir, f"{macro}.v") for macro in macros]
    return files


def write_dut(netlist, path, held):
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port in ("clk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({held.get(port, 0) * ((1 << width) - 1)})")
        else:
            connections.append(f".{port}()")
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the netlist's ports\n")
        handle.write(f"{netlist.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def simulate(netlist, arguments, traces):
    out_dir = arguments.out
    write_dut(netlist, os.path.join(out_dir, "scan_shift_dut.svh"),
              {"rst_n": 1, "ctl_rst_n": 1, "test_mode": 1, "scan_en": 1})
    sources = cell_models(arguments.liberty, os.path.join(SCRIPTS, "scan_clock_gates.sv"), out_dir)
    sources += sram_models(netlist, arguments.sram_models)
    sources += [arguments.netlist, os.path.join(SCRIPTS, "scan_shift_tb.sv")]
    binary = os.path.join(out_dir, "obj", "Vscan_shift_tb")
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-O1", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "+define+FUNCTIONAL", f"-I{out_dir}", "--top-module", "scan_shift_tb",
             "--x-initial", "unique", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
             "-Mdir", os.path.join(out_dir, "obj")] + sources
    with open(os.path.join(out_dir, "build.log"), "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        return None, f"the Verilator build failed, see {out_dir}/build.log"

    scan_flops = len(netlist.scan_flops())
    marker_base = scan_flops + 16
    plusargs = [f"+cycles={marker_base + 3 * len(traces) + scan_flops + 16}", f"+marker_base={marker_base}",
                "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    for chain, (flops, inverted, fault) in enumerate(traces):
        if fault is None:
            plusargs += [f"+length{chain}={len(flops)}", f"+inverted{chain}={int(inverted)}"]
    with open(os.path.join(out_dir, "run.log"), "w") as log:
        result = subprocess.run([binary] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=1800)
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "SCAN SHIFT DONE" not in lines:
        return None, f"the simulation did not finish, see {out_dir}/run.log"
    results = {}
    for line in lines:
        match = re.match(r"SCAN SHIFT chain (\d+) length (-?\d+) measured (-?\d+) mismatches (\d+) first (-?\d+)$", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.group(3, 4, 5))
        elif line.startswith("SCAN SHIFT") and line != "SCAN SHIFT DONE":
            return None, f"unread simulation line: {line}"
    return results, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist with the scan chains")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for pin directions and cell models")
    parser.add_argument("--sram-liberty", nargs="*", default=[], help="SRAM Liberty files, for pin directions")
    parser.add_argument("--sram-models", required=True, help="folder of the kit's SRAM Verilog models")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="spare flops, one instance a line, to be off the chains with tied clocks")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    failures = []
    netlist = Netlist(arguments.netlist, read_directions([arguments.liberty] + arguments.sram_liberty))
    ports = min(netlist.ports.get("scan_in", ("", 0))[1], netlist.ports.get("scan_out", ("", 0))[1])
    if ports < arguments.chains:
        failures.append(f"the netlist has {ports} scan ports for {arguments.chains} chains")

    # trace
    traces = [trace_chain(netlist, chain) for chain in range(ports)]
    scan_flops = set(netlist.scan_flops())
    on_chains = {}
    for chain, (flops, inverted, fault) in enumerate(traces):
        if fault:
            failures.append(f"chain {chain}: {fault}")
            continue
        if not flops:
            failures.append(f"chain {chain}: no flop between scan_in[{chain}] and scan_out[{chain}]")
            continue
        last = flop_signal(netlist, flops[-1])
        if any(stage in flops[-1] or stage in last for stage in SYNCHRONIZER_FIRST_STAGES):
            failures.append(f"chain {chain}: ends on the reset synchronizer stage {last}")
        for flop in flops:
            on_chains.setdefault(flop, []).append(chain)
    for flop, chains in sorted(on_chains.items()):
        if len(chains) > 1:
            failures.append(f"{flop} is on chains {chains}")
    spares = []
    if arguments.spares:
        with open(arguments.spares) as handle:
            spares = [line.strip() for line in handle if line.strip()]
    if not any(fault for _, _, fault in traces):
        missing = sorted(scan_flops - set(on_chains) - set(spares))
        if missing:
            failures.append(f"{len(missing)} scan flops on no chain, the first {missing[0]}")
    print(f"{len(scan_flops)} scan flops in {arguments.netlist}")

    # clocks of the working flops
    working = sorted(scan_flops - set(spares))
    ties = {flop: netlist.clock_tie(flop) for flop in working}
    tied = [flop for flop in working if ties[flop] not in (None, "open")]
    if tied:
        failures.append(f"{tied[0]} has a tied clock and is not a listed spare ({len(tied)} such flops)")
    unclocked = [flop for flop in working if ties[flop] == "open"]
    if unclocked:
        failures.append(f"{unclocked[0]} has an open clock pin ({len(unclocked)} such flops)")

    # spare flops
    for spare in spares:
        if spare not in netlist.instances:
            failures.append(f"spare {spare} is not in the netlist")
            continue
        faults = []
        if spare in on_chains:
            faults.append(f"is on chain {on_chains[spare][0]}")
        tie = netlist.clock_tie(spare)
        if tie is None:
            faults.append(f"is clocked by {netlist.resolve(netlist.instances[spare][1]['CLK'])}")
        elif tie == "open":
            faults.append("has an open clock pin")
        failures += [f"spare {spare} {fault}" for fault in faults]
        state = ", ".join(faults) if faults else f"off the chains, clock tied to {tie}"
        print(f"spare {spare}: {state}")

    # simulate
    results, error = simulate(netlist, arguments, traces)
    if error:
        failures.append(error)
        results = {}

    print(f"{'chain':>5} {'traced':>7} {'shifted':>8} {'mismatches':>11}  last flop")
    for chain, (flops, inverted, fault) in enumerate(traces):
        traced = "-" if fault else str(len(flops))
        measured, mismatches, first = results.get(chain, (-1, -1, -1))
        shifted = str(measured) if measured >= 0 else "none"
        last = flop_signal(netlist, flops[-1]) if flops and not fault else "-"
        print(f"{chain:>5} {traced:>7} {shifted:>8} {mismatches:>11}  {last}{' (inverted)' if inverted else ''}")
        if chain not in results:
            continue
        if measured < 0:
            failures.append(f"chain {chain}: the marker never reached scan_out[{chain}]")
        elif not fault and measured != len(flops):
            failures.append(f"chain {chain}: shifted through {measured} flops, traced {len(flops)}")
        if mismatches:
            failures.append(f"chain {chain}: {mismatches} bits differ at scan_out[{chain}], the first in cycle {first}")

    for failure in failures:
        print(f"FAIL {failure}")
    chained = sum(len(flops) for flops, _, fault in traces if not fault)
    spare_note = f", {len(spares)} spare flops" if arguments.spares else ""
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {ports} chains, {chained} flops{spare_note}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
