#!/usr/bin/env python3
"""Share of clk cycles in which each planned bank enable is true, in which the bank's value changes and in which it is
clocked, on the workload run of the bench; and each SRAM port's access share against the share the function needs.

Builds the bench of design.json with Verilator, as the bench runner does, adds the counters of this folder and the
bind files banks_*.sv, runs one test (the workload by default) and writes a table. Each bind file binds
bank_activity or sram_activity into the units it covers. Nothing here is synthesized.
"""
import argparse
import glob
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json")
parser.add_argument("--build", default="build/power/activity")
parser.add_argument("--binds", nargs="*", help="bind files (default: every banks_*.sv beside this script)")
parser.add_argument("--test", default="workload")
parser.add_argument("--out", help="table to write (TSV)")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
bench = design["bench"]
binds = args.binds if args.binds is not None else sorted(glob.glob(os.path.join(HERE, "banks_*.sv")))
if not binds:
    sys.exit("no bind file")

sram_folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
models = [os.path.join(sram_folder, name + ".v") for name in design["macros"]]
models += [os.path.join(sram_folder, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
           os.path.join(sram_folder, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
           "tests/units/cell_models.sv"]
objects = os.path.join(args.build, "obj")
command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "+define+FUNCTIONAL", "--timescale", bench.get("timescale", "1ns/1ps"),
           "--top-module", bench["top"], "--Mdir", objects, "-o", "bench"]
folders = design.get("inc", []) + bench.get("inc", []) + [os.path.dirname(name) for name in bench["files"]]
command += ["-I" + folder for folder in dict.fromkeys(folders)]
command += design["files"] + models + bench["files"]
command += [os.path.join(HERE, "bank_activity.sv"), os.path.join(HERE, "sram_activity.sv")] + binds
os.makedirs(args.build, exist_ok=True)
with open(os.path.join(args.build, "build.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f"build failed, see {args.build}/build.log")

period = design["clocks"][0]["period_ns"]
run = subprocess.run([os.path.join(objects, "bench"), f"+test={args.test}", f"+period_ns={period}"],
                     capture_output=True, text=True)
with open(os.path.join(args.build, f"{args.test}.log"), "w") as log:
    log.write(run.stdout + run.stderr)
lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
if run.returncode != 0 or "BENCH PASS" not in lines:
    sys.exit(f"the {args.test} run did not pass, see {args.build}/{args.test}.log")

bank = re.compile(r"^BANK (\S+) flops=(\d+) half=(\d) cycles=(\d+) samples=(\d+) enabled=(\d+) changed=(\d+)$")
sram = re.compile(r"^SRAM (\S+) cycles=(\d+) accesses=(\d+) needed=(\d+)$")
rows = []
for line in run.stdout.splitlines():
    line = line.strip()
    if line.startswith("BANK"):
        match = bank.match(line)
        if not match:
            sys.exit(f"unparsed line: {line}")
        name, flops, half, cycles, samples, enabled, changed = match.groups()
        cycles = int(cycles)
        rows.append(("bank", name, int(flops), int(enabled) / cycles, int(changed) / cycles, int(samples) / cycles))
    elif line.startswith("SRAM"):
        match = sram.match(line)
        if not match:
            sys.exit(f"unparsed line: {line}")
        name, cycles, accesses, needed = match.groups()
        cycles = int(cycles)
        rows.append(("sram", name, 0, int(accesses) / cycles, int(needed) / cycles, 0.0))
if not rows:
    sys.exit("no counter printed")

table = ["kind\tname\tflops\tenable_or_access_share\tchange_or_needed_share\tclocked_share"]
table += [f"{kind}\t{name}\t{flops}\t{first:.4f}\t{second:.4f}\t{clocked:.4f}" for kind, name, flops, first, second, clocked in rows]
text = "\n".join(table) + "\n"
if args.out:
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
print(text, end="")
